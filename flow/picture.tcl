# PICTURE OF THE LAYOUT
# Cells and macros without names; wires on met1 to met4 only where SNC_WIRES is 1, never the grid.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SNC_BUILD)/views/*.lef] { read_lef $lef }
read_def $::env(SNC_DEF)

set wires [expr {[info exists ::env(SNC_WIRES)] && $::env(SNC_WIRES)}]
set hidden {}
foreach layer {li1 met1 met2 met3 met4 met5} {
    if {!$wires || $layer in {li1 met5}} { lappend hidden -display_option [list Layers/$layer false] }
}
set width [expr {[info exists ::env(SNC_WIDTH)] ? $::env(SNC_WIDTH) : 1400}]
save_image -width $width {*}$hidden -display_option {Misc/Instances/names false} $::env(SNC_IMAGE)
