# RESET DISTRIBUTION
# Each synchronized reset reaches over a thousand flops. Left to repair, its net became a chain of
# about forty buffers across the die, and repair strung such chains over any long net of a tree
# built by count alone. The tree is built here after global placement instead: the sinks are
# halved by location, twice per level, down to leaf groups of a few dozen pins, with a buffer at
# the centre of every group and repeaters at a fixed pitch on every branch that is longer. Its nets
# and buffers are then kept from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::reset_leaf_loads 20
set ::reset_leaf_span [expr {240 * $dbu}]
set ::reset_direct [expr {300 * $dbu}]
set ::reset_hop [expr {800 * $dbu}]
set ::reset_master [$db findMaster sky130_fd_sc_hd__buf_8]
set ::reset_repeater [$db findMaster sky130_fd_sc_hd__buf_12]
set ::reset_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::reset_macros [$inst getBBox] }
}

proc ::reset_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return "NULL"
}

proc ::reset_pin_location {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers that synthesis or repair left on a reset net, taken out so that the tree starts flat
proc ::reset_flatten {net} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
            set child [::reset_output $inst]
            if {$child eq "NULL" || [llength [$child getBTerms]] > 0} continue
            foreach load [$child getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $child
            incr removed
            set changed 1
            break
        }
    }
    return $removed
}

# Nets of the reset from its synchronizer on, through the test bypass, buffers and inverters
proc ::reset_nets {root} {
    set nets {}
    set pass_cells {__(buf|inv|clkbuf|clkinv|mux2|mux2i)_}
    set queue [list [::reset_output $root]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
        incr ::reset_removed [::reset_flatten $net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[regexp $pass_cells $master] && [[$pin getMTerm] getName] in {A A0 A1}} {
                lappend queue [::reset_output [$pin getInst]]
            }
        }
        # Only the test bypass mux, right after the synchronizer, passes the reset on.
        set pass_cells {__(buf|inv|clkbuf|clkinv)_}
    }
    return $nets
}

# Span of {pin x y} entries: width plus height
proc ::reset_span {entries} {
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ::reset_halve {entries} {
    lassign [::reset_span $entries] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A point outside every macro, moved to the nearest macro edge if it falls on one
proc ::reset_free_point {x y} {
    set margin [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box $::reset_macros {
        if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin} continue
        if {$y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# New buffer at (x, y) driving a new net, kept from repair
proc ::reset_new_buffer {x y {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} { set master $::reset_master }
    set name reset_tree_${::reset_label}_$::reset_count
    incr ::reset_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    lassign [::reset_free_point $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    lappend ::reset_kept $inst $net
    return [list $inst $net $x $y]
}

# Joins a load pin at (x, y) to a net driven at (from_x, from_y). A branch that is not short gets
# a repeater at its start and one every hop after, so that no net of the tree is long.
proc ::reset_join {net from_x from_y pin x y} {
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set hops [expr {int(ceil($distance / double($::reset_hop)))}]
    for {set step 0} {$distance > $::reset_direct && $step < $hops} {incr step} {
        set fraction [expr {double($step) / $hops}]
        lassign [::reset_new_buffer [expr {int($from_x + $fraction * ($x - $from_x))}] \
            [expr {int($from_y + $fraction * ($y - $from_y))}] $::reset_repeater] repeater child
        [$repeater findITerm A] connect $net
        set net $child
    }
    $pin disconnect
    $pin connect $net
}

# Buffer at the centre of the entries that drives them, directly at a leaf and through four
# subtrees above; returns its input pin and location
proc ::reset_node {entries} {
    set x 0
    set y 0
    foreach entry $entries {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]
    lassign [::reset_span $entries] width height
    if {[llength $entries] <= $::reset_leaf_loads && $width + $height <= $::reset_leaf_span} {
        set children $entries
    } else {
        set children {}
        foreach half [::reset_halve $entries] {
            if {[llength $half] <= $::reset_leaf_loads} {
                lappend children [::reset_node $half]
                continue
            }
            foreach quarter [::reset_halve $half] { lappend children [::reset_node $quarter] }
        }
    }
    lassign [::reset_new_buffer $x $y] buffer net x y
    foreach child $children {
        lassign $child pin child_x child_y
        if {[llength $children] == [llength $entries]} {
            $pin disconnect
            $pin connect $net
        } else {
            ::reset_join $net $x $y $pin $child_x $child_y
        }
    }
    return [list [$buffer findITerm A] $x $y]
}

# TREES
set ::reset_kept {}
foreach {label pattern} $::env(SNC_RESET_ROOTS) {
    set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
    if {[llength $roots] != 1} { utl::error FLW 41 "reset root $pattern matches [llength $roots] instances" }
    set ::reset_label $label
    set ::reset_count 0
    set ::reset_removed 0
    foreach net [::reset_nets [$block findInst [lindex $roots 0]]] {
        set entries {}
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                continue
            }
            lappend entries [concat [list $pin] [::reset_pin_location $pin]]
        }
        if {[llength $entries] <= $::reset_leaf_loads} continue
        lassign [::reset_node $entries] top top_x top_y
        lassign [::reset_pin_location $driver] driver_x driver_y
        ::reset_join $net $driver_x $driver_y $top $top_x $top_y
        lappend ::reset_kept $net
        utl::info FLW 42 "reset $label: net [$net getName], [llength $entries] loads"
    }
    utl::info FLW 43 "reset $label: $::reset_removed buffers removed, $::reset_count placed"
}
foreach object $::reset_kept { $object setDoNotTouch 1 }
global_connect
