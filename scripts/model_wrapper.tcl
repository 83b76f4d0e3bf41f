# TIMING MODEL IN A WRAPPER
# Reads the cell library and a block's timing model at one corner, and links a top that holds one
# instance of the model with every pin on a port of the same name.
proc model_wrapper {corner model wrapper} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $model
    set library [get_name [lindex [get_libs sambre_snc_*] 0]]
    set widths {}
    set directions {}
    foreach pin [get_lib_pins $library/sambre_snc/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} { dict set widths $base [expr {$bit + 1}] }
            dict set directions $base [get_property $pin direction]
        } elseif {![dict exists $widths $name]} {
            dict set widths $name 0
            dict set directions $name [get_property $pin direction]
        }
    }
    set stream [open $wrapper w]
    puts $stream "module view_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $stream "  [expr {[dict get $directions $name] eq "output" ? "output" : "input"}] $range$name;"
    }
    puts $stream "  sambre_snc block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design view_top
}
