# CHANGED NETS
set changed {}
array set is_changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set id [$net getId]
    if {![info exists base_pins($id)] || $base_pins($id) ne [net_pins $net]} {
        lappend changed $net
        set is_changed($id) 1
    }
}

set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] global_route.tcl]

# Wires that pass within SNC_RESPIN_ACCESS_UM of a spare cell that the patch uses may give way for
# its pins' access. Every other wire is fixed for the route and set back to routed afterwards.
set access [expr {$::env(SNC_RESPIN_ACCESS_UM) * $dbu}]
set spare_boxes {}
foreach name [dict keys $used] {
    set box [[$block findInst $name] getBBox]
    lappend spare_boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { return 1 }
    }
    return 0
}

proc near_spares {wire boxes} {
    set box [$wire getBBox]
    if {$box eq "NULL" || $box eq ""} { return 0 }
    if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes]} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes]} { return 1 }
    }
    return 0
}

set held {}
set yielding {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists is_changed([$net getId])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[near_spares $wire $spare_boxes]} {
        lappend yielding $net
        continue
    }
    $net setWireType FIXED
    lappend held $net
}

global_route -start_incremental
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# The router's own options (antenna cure by metal alone) come from the make include.
set drc_report $::env(SNC_RESPIN_OUT)_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[info exists ::env(SNC_RESPIN_ROUTE_ARGS)]} { lappend route_args {*}$::env(SNC_RESPIN_ROUTE_ARGS) }

# Where the router cannot close round the fixed wires, the nets in each violation and the fixed
# wires near it give way in the next pass, within 2 um more each time.
proc release_near_violations {drc_report access} {
    set boxes {}
    set names {}
    set stream [open $drc_report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
            }
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set dbu $::dbu
            lappend boxes [list [expr {round($x0 * $dbu) - $access}] [expr {round($y0 * $dbu) - $access}] \
                [expr {round($x1 * $dbu) + $access}] [expr {round($y1 * $dbu) + $access}]]
        }
    }
    close $stream
    set released 0
    foreach net $::held {
        if {[$net getWireType] ne "FIXED"} continue
        if {[lsearch -exact $names [$net getName]] >= 0 || [near_spares [$net getWire] $boxes]} {
            $net setWireType ROUTED
            lappend ::yielding $net
            incr released
        }
    }
    return $released
}

set violations 0
for {set pass 1} {$pass <= 6} {incr pass} {
    detailed_route {*}$route_args
    set stream [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    if {$violations == 0} break
    set released [release_near_violations $drc_report [expr {$access + $pass * 2 * $dbu}]]
    puts "respin_route: pass $pass left $violations violations, $released fixed nets give way"
}
foreach net $held { $net setWireType ROUTED }
if {$violations > 0} {
    utl::error FLW 48 "the router left $violations violations on the changed nets, listed in $drc_report"
}
set antennas [check_antennas -report_file $::env(SNC_RESPIN_OUT)_antennas.rpt]

set route_rows [list "ROUTED NETS: [llength $changed] with changed pins, on met1 to met4; antenna violations after routing: $antennas" \
    "NETS THAT MAY GIVE WAY: [llength $yielding], with wires within $::env(SNC_RESPIN_ACCESS_UM) um of a spare cell used"]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    lappend route_rows [format "  %-40s %3d pins %8.1f um" [$net getName] [llength [net_pins $net]] $length]
}
