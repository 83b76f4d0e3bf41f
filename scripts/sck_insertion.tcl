# SCK INSERTION AND HOST OUTPUT PATH AT ONE CORNER
# Insertion is the late arrival of the SCK edge at every sink, from the edge at the host_sck pin.
# The host output path is timed from that pin by the constraints' output delay, so its slack
# is the 6.4 ns budget less the insertion, clock-to-output and wire.
source [file join [file dirname [info script]] timing_session.tcl]

set limit 3.5
set macro_pin clk1
set macros_expected $::env(SNC_SCK_MACROS)
set misses {}
set report [open $::env(SNC_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "SCK insertion and host outputs at $corner"
say "layout $::env(SNC_DEF), parasitics $parasitics"
if {!$tree_built} { lappend misses "the layout has no clock tree" }

# SINKS
# Register clock pins on sck, and the read-port clock pins of the macros. A macro instance is a
# register on every clock it takes, so only its port-1 clock pin is kept.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
}
set sck [get_clocks sck]
set half [expr {[get_property $sck period] / 2.0}]
set sinks {}
set macros 0
foreach pin [all_registers -clock sck -clock_pins] {
    set macro [expr {[get_property [$pin instance] ref_name] in $blocks}]
    if {$macro} {
        if {[get_property $pin lib_pin_name] ne $macro_pin} continue
        incr macros
    }
    if {[get_property $pin lib_pin_name] eq "CLK_N"} {
        set arrival [expr {[get_property $pin arrival_max_fall] - $half}]
    } else {
        set arrival [get_property $pin arrival_max_rise]
    }
    if {$arrival eq "" || $arrival > 1e6} { error "no sck arrival at [get_full_name $pin]" }
    lappend sinks [list $arrival [get_full_name $pin] $macro]
}
set sinks [lsort -real -decreasing -index 0 $sinks]
if {![llength $sinks]} { error "no sck sink found" }
if {$macros != $macros_expected} { lappend misses "$macros macro $macro_pin pins on sck, $macros_expected expected" }

set registers [lsearch -all -inline -index 2 $sinks 0]
set macro_sinks [lsearch -all -inline -index 2 $sinks 1]
if {![llength $registers]} { lappend misses "no register on sck" }
set over 0
foreach sink $sinks { if {[lindex $sink 0] > $limit} { incr over } }
if {$over} { lappend misses "$over sinks above $limit ns" }

say ""
say [format "%-34s %6s %9s %9s %9s  %s" sinks count least_ns most_ns limit_ns verdict]
foreach {label group expected} [list registers $registers 1 "macro $macro_pin pins" $macro_sinks $macros_expected all $sinks 1] {
    if {![llength $group]} {
        say [format "%-34s %6d %9s %9s %9.2f  %s" $label 0 - - $limit [expr {$expected ? "MISS" : "none"}]]
        continue
    }
    set most [lindex $group 0 0]
    set least [lindex $group end 0]
    say [format "%-34s %6d %9.3f %9.3f %9.2f  %s" $label [llength $group] $least $most $limit \
             [expr {$most <= $limit ? "ok" : "MISS"}]]
}
say ""
say "latest sinks"
foreach sink [lrange $sinks 0 4] { say [format "  %9.3f  %s" {*}[lrange $sink 0 1]] }
foreach sink $macro_sinks { say [format "  %9.3f  %s" {*}[lrange $sink 0 1]] }

# HOST OUTPUT PATH
# Reported for the budget, not judged: sign-off times the same paths against the output delay.
set ports [get_ports {host_dq_out[*] host_dq_oe[*]}]
# Path ends are read before any pin arrival, which can free them.
set ends {}
foreach path [find_timing_paths -path_delay max -to $ports -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_property $path endpoint] \
                      [get_property [lindex [get_property $path points] end] arrival] [[get_property $path startpoint] instance]]
}
set rows {}
foreach end $ends {
    lassign $end slack port arrival register
    set clock_pins [get_pins -of_objects $register -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} { error "no clock pin found on [get_full_name $register]" }
    set latency [get_property [lindex $clock_pins 0] arrival_max_rise]
    lappend rows [list $slack [get_full_name $port] $latency [expr {$arrival - $latency}] $arrival [get_full_name $register] $port]
}
if {[llength $rows] != [llength $ports]} { lappend misses "[llength $rows] timed paths to [llength $ports] host output ports" }
set rows [lsort -real -index 0 $rows]
say ""
say "host output path, from the SCK pin, budget 7 ns less 0.6 ns uncertainty (reported, judged by sign-off)"
say [format "%-16s %11s %14s %10s %10s  %s" port insertion_ns to_output_ns arrival_ns slack_ns register]
foreach row $rows {
    lassign $row slack port latency to_output arrival register
    say [format "%-16s %11.3f %14.3f %10.3f %10.3f  %s" $port $latency $to_output $arrival $slack $register]
}
close $report
if {[llength $rows]} {
    report_checks -path_delay max -to [lindex $rows 0 6] -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "sck insertion: FAIL at $corner"
    exit 1
}
puts "sck insertion: met at $corner"
