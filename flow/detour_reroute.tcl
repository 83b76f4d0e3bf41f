# DETOURED NETS
# Where the router's channels are full, an incremental route can take a net on a detour many
# times its span, which adds its wire load to a path and its slew to a pin. Each net whose wire is
# longer than SNC_DETOUR_FACTOR times its pins' half perimeter plus SNC_DETOUR_SLACK_UM gets a
# bound on its length, routed first and giving way last, and is routed again together with every
# net that check_antennas names. The bound is set by the procedure snc_bound_length where the
# router has such a setting (SNC_ROUTE_HOOK); without it the nets are only routed again.
set detour_factor [expr {[info exists ::env(SNC_DETOUR_FACTOR)] ? $::env(SNC_DETOUR_FACTOR) : 3.0}]
set detour_slack [expr {[info exists ::env(SNC_DETOUR_SLACK_UM)] ? $::env(SNC_DETOUR_SLACK_UM) : 300.0}]
if {[info exists ::env(SNC_ROUTE_HOOK)]} { source $::env(SNC_ROUTE_HOOK) }

proc snc_pin_span {block net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} { return -1 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc snc_detoured_nets {block factor slack_um} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set span [snc_pin_span $block $net]
        if {$span < 0} continue
        set length [$wire getLength]
        if {$length > $factor * $span + $slack_um * $dbu} {
            lappend found [list [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
        }
    }
    return $found
}

proc snc_antenna_nets {report_file} {
    check_antennas -report_file $report_file
    set names {}
    set stream [open $report_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} { set current $name }
        if {[string match "*(VIOLATED)*" $line] && [info exists current]} { dict set names $current 1 }
    }
    close $stream
    return [dict keys $names]
}

set detours [snc_detoured_nets $block $detour_factor $detour_slack]
set antenna_nets [snc_antenna_nets ${out}_antennas_before_detours.rpt]
set stream [open $report a]
puts $stream "\nDETOURED NETS (over $detour_factor times the pin span plus $detour_slack um)"
foreach row $detours { puts $stream [format "%-40s %8.1f um routed, %7.1f um span" {*}$row] }
puts $stream "ANTENNA NETS: $antenna_nets"
close $stream
if {[llength $detours] + [llength $antenna_nets] > 0} {
    global_route -start_incremental
    foreach row $detours {
        lassign $row name length span
        set net [$block findNet $name]
        if {[llength [info procs snc_bound_length]] > 0} {
            snc_bound_length $name [expr {2.0 * $span + 100.0}]
        } else {
            puts "detour_reroute: no length bound for $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach name $antenna_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
    for {set pass 1} {$pass <= 3} {incr pass} {
        set antennas [check_antennas]
        if {$antennas == 0 && [route_violations $drc_report] == 0} break
        if {$antennas > 0} { repair_antennas -ratio_margin 15 }
        detailed_route {*}$route_args
    }
    set violations [route_violations $drc_report]
    if {$violations > 0} {
        error "detour_reroute: the detailed router left $violations violations, listed in $drc_report"
    }
    set stream [open $report a]
    puts $stream "\nDETOURED NETS AFTER THE REROUTE"
    foreach row [snc_detoured_nets $block $detour_factor $detour_slack] {
        puts $stream [format "%-40s %8.1f um routed, %7.1f um span" {*}$row]
    }
    close $stream
}
