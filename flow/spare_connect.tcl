# SPARE FLOPS ON THEIR NEIGHBOURS' CLOCK, RESET AND CHAIN
# Each spare flop takes the clock net and the reset net that most of its nearest flops use, so
# that an ECO flop sits on the same gated clock and reset as the logic it joins. It runs ahead of
# the stitching, which then chains the spare flops like any other, and again at the end of the
# place stage, because the final global placement starts afresh and gives most spare flops other
# neighbours. A spare flop whose clock moves to another domain there is moved to a chain of it.
# The SNC_SPARE_CLOCK_GROUPS groups nearest SNC_SPARE_CLOCK_POINT are the exception: their flops
# stay on the ungated clk tree and the core reset, for a respin register beside the AHB logic,
# whose own neighbours are mostly on hclk and gated clocks.
set block [ord::get_db_block]
set neighbours 8

# Source of a net through buffers and inverters: a port, a tie or a cell's output pin
proc ::spare_source {net} {
    set start [expr {$net eq "NULL" ? "" : [$net getName]}]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver {}
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__conb_* $master]} { return "tie [[$driver getMTerm] getName]" }
        if {![regexp {__(clk)?(buf|inv)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$net ne "NULL"} { utl::error FLW 35 "no source found for net $start within 64 buffers" }
    return ""
}

# Clock port above a clock net, through clock gates, buffers and inverters
proc ::spare_domain {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source [spare_source $net]
        if {[string match "port *" $source]} { return [lindex $source 1] }
        if {![string match */GCLK $source]} { return "" }
        set gate [[ord::get_db_block] findInst [string range $source 0 end-5]]
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

proc ::spare_pin_net {inst pins} {
    foreach name $pins {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} { return [$pin getNet] }
    }
    return "NULL"
}

# Most common source among {source net} entries, ties going to the nearest, and its most common net
proc ::spare_vote {entries} {
    set counts {}
    foreach entry $entries { dict incr counts [lindex $entry 0] }
    set best ""
    set best_count 0
    foreach entry $entries {
        if {[dict get $counts [lindex $entry 0]] > $best_count} {
            set best [lindex $entry 0]
            set best_count [dict get $counts $best]
        }
    }
    set nets {}
    foreach entry $entries {
        if {[lindex $entry 0] eq $best} { dict incr nets [lindex $entry 1] }
    }
    set net ""
    set net_count 0
    foreach entry $entries {
        if {[lindex $entry 0] eq $best && [dict get $nets [lindex $entry 1]] > $net_count} {
            set net [lindex $entry 1]
            set net_count [dict get $nets $net]
        }
    }
    return $net
}

# The reset tree's nets are dont_touch, which stops odb from changing their pins, so the flag is
# lifted meanwhile.
proc ::spare_attach {pin net} {
    set old [$pin getNet]
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set kept [$net isDoNotTouch]
    if {$old_kept} { $old setDoNotTouch 0 }
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    if {$old_kept} { $old setDoNotTouch 1 }
    $net setDoNotTouch $kept
}

# Moves every load of one net to another
proc ::spare_move_loads {from to} {
    foreach pin [$from getITerms] {
        if {[$pin isOutputSignal]} continue
        ::spare_attach $pin $to
    }
    foreach bterm [$from getBTerms] { utl::error FLW 33 "scan path net [$from getName] drives port [$bterm getName]" }
}

# The tie is dont_touch, which stops odb from changing its pins, so the flag is lifted meanwhile.
proc ::spare_tie_high {spare} {
    set tie [[ord::get_db_block] findInst [string map {_flop _tie} [$spare getName]]]
    set pin [$tie findITerm HI]
    $tie setDoNotTouch 0
    if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create [ord::get_db_block] [$tie getName]_high] }
    set net [$pin getNet]
    $tie setDoNotTouch 1
    return $net
}

proc ::spare_drop_high {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} return
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match *__conb_* [[$tie getMaster] getName]]} return
    $tie setDoNotTouch 0
    odb::dbNet_destroy $net
    $tie setDoNotTouch 1
}

# The present net if it comes from the same source as the winner, else the net of the nearest
# neighbour behind that source
proc ::spare_keep {present winner around source_index net_index} {
    set source [spare_source $winner]
    if {$present ne "NULL" && [spare_source $present] eq $source} { return $present }
    foreach flop $around {
        if {[lindex $flop $source_index] eq $source} { return [lindex $flop $net_index] }
    }
    return $winner
}

# PLACED FLOPS
set spares {}
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        lappend spares $inst
        continue
    }
    set box [$inst getBBox]
    set clock [spare_pin_net $inst {CLK CLK_N}]
    if {$clock ne "NULL" && ![dict exists $domains $clock]} { dict set domains $clock [spare_domain $clock] }
    set reset [spare_pin_net $inst {RESET_B SET_B}]
    set reset_source [expr {$reset eq "NULL" ? "" : [spare_source $reset]}]
    # A flop reset straight from a pin is a reset synchronizer's own stage. An ECO flop on that pin
    # would leave reset out of step with its clock, so such a flop counts as having no reset.
    if {$reset_source eq "tie HI" || [string match "port *" $reset_source]} {
        set reset_source ""
        set reset ""
    }
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [spare_source $clock] $clock $reset_source $reset $inst]
}
if {[llength $flops] < $neighbours} { utl::error FLW 30 "[llength $flops] flops, too few for the spare flops' neighbours" }

# KEPT ON THE CLK TREE
# The core reset is the one that most clk flops use.
set kept {}
set kept_count [expr {[info exists ::env(SNC_SPARE_CLOCK_GROUPS)] ? $::env(SNC_SPARE_CLOCK_GROUPS) : 0}]
if {$kept_count > 0} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $::env(SNC_SPARE_CLOCK_POINT) point_x point_y
    set order {}
    foreach spare $spares {
        set box [$spare getBBox]
        lappend order [list [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $point_x * $dbu, ([$box yMin] + [$box yMax]) / 2.0 - $point_y * $dbu)}] $spare]
    }
    set kept [lmap entry [lrange [lsort -real -index 0 $order] 0 [expr {$kept_count - 1}]] { lindex $entry 1 }]
    set resets {}
    foreach flop $flops {
        if {[lindex $flop 4] eq "" || ![dict exists $domains [lindex $flop 3]]} continue
        if {[dict get $domains [lindex $flop 3]] eq "clk"} { dict incr resets [lindex $flop 4] }
    }
    set core_reset ""
    set core_count 0
    dict for {source count} $resets {
        if {$count > $core_count} {
            set core_reset $source
            set core_count $count
        }
    }
    if {$core_reset eq ""} { utl::error FLW 37 "no reset among the clk flops for the spare flops kept on the clk tree" }
}

# VOTE AND CONNECT
set moved {clock 0 reset 0 chain 0}
set gated 0
set with_reset 0
foreach spare $spares {
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances {}
    set index 0
    foreach flop $flops {
        lappend distances [list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] $index]
        incr index
    }
    set nearest [lmap entry [lsort -real -index 0 $distances] { lindex $flops [lindex $entry 1] }]
    set around [lrange $nearest 0 [expr {$neighbours - 1}]]

    # Clock
    # A spare flop already behind the winning source keeps its net. After the tree that is the leaf
    # that the tree builder gave it, and another leaf would only add a long wire to it.
    set clock [spare_vote [lmap flop $around { list [lindex $flop 2] [lindex $flop 3] }]]
    if {[lsearch -exact $kept $spare] >= 0} {
        set around [lsearch -all -inline -index 2 $nearest "port clk"]
        set clock [lindex $around 0 3]
    }
    if {$clock eq "NULL" || $clock eq ""} { utl::error FLW 31 "no clock net among the neighbours of [$spare getName]" }
    set clock_pin [$spare findITerm CLK]
    set old_clock [$clock_pin getNet]
    set clock [spare_keep $old_clock $clock $around 2 3]
    if {$old_clock ne $clock} {
        ::spare_attach $clock_pin $clock
        dict incr moved clock
    }
    if {![string match "port *" [spare_source $clock]]} { incr gated }

    # Reset, tied high where most neighbours have none
    set reset [spare_vote [lmap flop $around { list [lindex $flop 4] [lindex $flop 5] }]]
    if {[lsearch -exact $kept $spare] >= 0} {
        set around [lsearch -all -inline -index 4 $nearest $core_reset]
        set reset [lindex $around 0 5]
    }
    set reset_pin [$spare findITerm RESET_B]
    set old_reset [$reset_pin getNet]
    if {$reset eq "" || $reset eq "NULL"} {
        set reset [spare_tie_high $spare]
    } else {
        set reset [spare_keep $old_reset $reset $around 4 5]
        incr with_reset
    }
    if {$old_reset ne $reset} {
        ::spare_attach $reset_pin $reset
        spare_drop_high $old_reset
        dict incr moved reset
    }

    # Chain, once stitched. The spare flop leaves its chain and goes in ahead of the nearest
    # rising-edge flop of the new domain, so falling-edge flops still lead and a spare flop,
    # whose data input is a constant, never ends a chain.
    set scan_pin [$spare findITerm SCD]
    set scan_in [$scan_pin getNet]
    if {$scan_in eq "NULL" || [spare_source $scan_in] eq "tie LO"} continue
    set domain [spare_domain $clock]
    if {$domain eq [spare_domain $old_clock]} continue
    set next {}
    foreach flop $nearest {
        set inst [lindex $flop 6]
        if {[$inst findITerm CLK] eq "NULL" || ![dict exists $domains [lindex $flop 3]]} continue
        if {[dict get $domains [lindex $flop 3]] ne $domain} continue
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL" && [spare_source [$pin getNet]] ne "tie LO"} {
            set next $pin
            break
        }
    }
    if {$next eq ""} { utl::error FLW 34 "no chained flop of domain $domain for [$spare getName]" }
    set scan_out [[$spare findITerm Q] getNet]
    spare_move_loads $scan_out $scan_in
    set before [$next getNet]
    ::spare_attach $scan_pin $before
    ::spare_attach $next $scan_out
    dict incr moved chain
}
foreach spare $kept {
    set box [$spare getBBox]
    utl::info FLW 36 [format "%s kept on clock net %s and reset net %s at (%.1f, %.1f)" [$spare getName] \
        [[[$spare findITerm CLK] getNet] getName] [[[$spare findITerm RESET_B] getNet] getName] \
        [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 32 [format "%d spare flops, %d on gated clocks, %d on a reset; %d moved to another clock net, %d to another reset, %d to a chain of another domain" \
    [llength $spares] $gated $with_reset [dict get $moved clock] [dict get $moved reset] [dict get $moved chain]]
