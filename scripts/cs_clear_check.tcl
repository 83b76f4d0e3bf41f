# CS# CLEAR TIMING AT ONE CORNER
# The clear of the per-command SCK state must reach the flops it feeds after the last SCK edge
# has been captured (hold, host_cs_n at 0 ns from the edge). These paths run through reset pins
# and their reset-to-Q arcs, which OpenSTA times only with preset and clear arcs enabled, so
# sign-off does not see them. An edge 7 ns after CS# rises (host_cs_n at 13 ns) must change none
# of the SCK flops that the clear leaves alone. Where the RTL gates such a flop's update with the
# delayed clear itself, its setup is timed on that direct path, and otherwise through the reset arcs.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] timing_session.tcl]

set port host_cs_n
set chain_pattern u_host.u_cs_delay.*
set free_slot_pattern {^u_host\.u_(cmd|load)_fifo\.mem\[}
set misses {}
set report [open $::env(SNC_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "CS# clear timing at $corner"
say "layout $::env(SNC_DEF), parasitics $parasitics"
if {!$tree_built} { lappend misses "the layout has no clock tree" }

# RESET PINS OF THE PER-COMMAND FLOPS
# Found from the port through combinational cells, so that the delay chain is seen on the way.
set port_term [$block findBTerm $port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} { error "no net on $port" }
set reset_pins {}
set passed {}
set nets [list [$port_term getNet]]
set visited [dict create]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__(s?df|s?edf|dlx|dlr|s?dlclkp)|^sky130_sram} $master]} {
            if {$pin in {RESET_B SET_B}} {
                set found [get_pins -quiet [$inst getName]/$pin]
                if {[llength $found] != 1} { error "[$inst getName]/$pin not found in the timing graph" }
                lappend reset_pins $found
            }
            continue
        }
        if {[string match $chain_pattern [$inst getName]]} { dict set passed [$inst getName] 1 }
        foreach out [$inst getITerms] {
            set net [$out getNet]
            if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $visited $net]} {
                dict set visited $net 1
                lappend nets $net
            }
        }
    }
}
set chain_cells [lsort [lmap inst [$block getInsts] {
    if {![string match $chain_pattern [$inst getName]]} continue
    list [$inst getName] [[$inst getMaster] getName]
}]]
say [format "%-44s %s" "delay chain $chain_pattern" "[llength $chain_cells] cells, [dict size $passed] on the way to the reset pins"]
foreach cell $chain_cells { say "  [lindex $cell 0] ([lindex $cell 1])" }
if {![llength $chain_cells] || [dict size $passed] != [llength $chain_cells]} {
    lappend misses "the delay chain is missing from the layout or not on the clear path"
}
say [format "%-44s %d" "reset pins fed by $port" [llength $reset_pins]]
if {![llength $reset_pins]} { error "no reset pin is fed by $port" }

# PATHS THROUGH THE CLEAR
# Paths that end on the reset pins themselves are recovery and removal checks, and those that end
# on the DQ ports are the output disable time. Scan data and enable pins are left out because the
# clear is held off in test mode.
proc clear_paths {kind} {
    set kept {}
    foreach path [find_timing_paths -path_delay $kind -from [get_ports $::port] -through $::reset_pins \
                      -to [get_clocks sck] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B SCD SCE}} continue
        lappend kept [list [get_property $path slack] [get_full_name $pin] $pin [get_full_name [$pin instance]]]
    }
    return [lsort -real -index 0 $kept]
}
set hold [clear_paths min]

# A per-command flop that takes a stale value on the edge after CS# rises is cleared by the same
# CS# level, so only the flops that the clear leaves alone are held to the setup bound.
set cleared [dict create]
foreach pin $reset_pins { dict set cleared [get_full_name [$pin instance]] 1 }
set setup_cleared {}
set through_reset {}
set free_slots {}
set read_addresses {}
foreach entry [clear_paths max] {
    set pin [lindex $entry 2]
    set lib_pin [get_property $pin lib_pin_name]
    if {[dict exists $cleared [lindex $entry 3]]} {
        lappend setup_cleared $entry
    } elseif {[regexp $free_slot_pattern [lindex $entry 3]] && $lib_pin eq "D"} {
        # The free slot at a FIFO's write pointer takes data on every edge and is read only after
        # a push, which writes the slot again on the edge that moves the pointer.
        lappend free_slots $entry
    } elseif {[string match sky130_sram* [get_property [$pin instance] ref_name]] && [string match addr1* $lib_pin]} {
        # A macro ignores its port-1 address on an edge where csb1 is high, and csb1 is judged below.
        lappend read_addresses $entry
    } else {
        lappend through_reset $entry
    }
}

# GATED KEPT FLOPS
# A kept flop counts as gated when holding the end of the delay chain at 1 (with test_mode at 0 from
# the functional mode) blocks every path from the cleared flops into it, or when it is one of the
# registers below, and it is then timed on the direct path from the clear.
# Reset-arc paths into a gated flop are false: host_if_tb asserts that no kept register changes while the clear is high.
# The list is that assertion's. Constant propagation alone misses gating that synthesis folds into
# reconvergent logic (crnr and load_fifo.wr_gray[4] on routing run int2).
set asserted_patterns {
    u_host.u_decoder.issued_count* u_host.u_decoder.io_mode* u_host.u_decoder.crnr$*
    u_host.u_cmd_fifo.wr_bin* u_host.u_cmd_fifo.wr_gray* u_host.u_load_fifo.wr_bin* u_host.u_load_fifo.wr_gray*
    u_host.u_page_done.src_bin* u_host.u_page_done.src_gray*
}
proc asserted {name} {
    foreach pattern $::asserted_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set chain_end {}
foreach cell $chain_cells {
    set inst [$block findInst [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set feeds_chain 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal] && [string match $chain_pattern [[$load getInst] getName]]} { set feeds_chain 1 }
        }
        if {!$feeds_chain} { lappend chain_end [get_pins [lindex $cell 0]/[[$iterm getMTerm] getName]] }
    }
}
set sta_preset_clear_arcs_enabled 0
set direct [dict create]
foreach path [find_timing_paths -path_delay max -from [get_ports $port] -to [get_clocks sck] \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set direct [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set sensitized [dict create]
if {[llength $chain_end] == 1 && [llength $through_reset]} {
    set clear_clocks [get_pins -quiet [lmap pin $reset_pins { string cat [get_full_name [$pin instance]] /CLK }]]
    set_case_analysis 1 $chain_end
    foreach path [find_timing_paths -path_delay max -from $clear_clocks -to [lmap entry $through_reset { lindex $entry 2 }] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set sensitized [get_full_name [get_property $path endpoint]] 1
    }
    unset_case_analysis $chain_end
} elseif {[llength $through_reset]} {
    lappend misses "the end of the delay chain was not found, so no kept flop counts as gated"
}
set sta_preset_clear_arcs_enabled 1
set setup {}
set gated {}
set ungated {}
foreach entry $through_reset {
    set name [lindex $entry 1]
    if {[llength $chain_end] == 1 && (![dict exists $sensitized $name] || [asserted $name])} {
        if {[dict exists $direct $name]} {
            lappend setup [lreplace $entry 0 0 [dict get $direct $name]]
        } else {
            lappend misses "$name counts as gated by the clear but has no direct path from it"
        }
        lappend gated $entry
    } else {
        lappend ungated $entry
    }
}
set setup [lsort -real -index 0 $setup]
if {![llength $setup] && ![llength $ungated]} { lappend misses "no kept flop is fed through the clear" }
set recovery {}
foreach path [find_timing_paths -path_delay max -from [get_ports $port] -to $reset_pins -group_path_count 100000 -endpoint_path_count 1] {
    lappend recovery [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set recovery [lsort -real -index 0 $recovery]

# Judged 1 must have paths, judged 2 may have none, 0 is only reported.
say ""
say [format "%-52s %6s %10s %8s  %s" check endpoints worst_ns failing verdict]
foreach {label paths judged} [list \
        "clear after the last edge (hold)" $hold 1 \
        "kept flops gated by the clear (setup)" $setup 2 \
        "kept flops not gated, through the reset arcs (setup)" $ungated 2 \
        "gated kept flops through the reset arcs (false)" $gated 0 \
        "free FIFO slots through the reset arcs" $free_slots 0 \
        "port-1 read addresses through the reset arcs" $read_addresses 0 \
        "clear before the next edge, cleared flops" $setup_cleared 0 \
        "release before the first edge (recovery)" $recovery 0] {
    if {![llength $paths]} {
        if {$judged == 1} { lappend misses "no path for $label" }
        say [format "%-52s %6d %10s %8s  %s" $label 0 - - [expr {$judged == 1 ? "MISS" : "none"}]]
        continue
    }
    set failing 0
    foreach entry $paths { if {[lindex $entry 0] < 0} { incr failing } }
    set worst [lindex $paths 0 0]
    if {!$judged} {
        set verdict reported
    } elseif {$failing} {
        set verdict MISS
        lappend misses "$label: $failing endpoints with negative slack"
    } else {
        set verdict ok
    }
    say [format "%-52s %6d %10.3f %8d  %s" $label [llength $paths] $worst $failing $verdict]
}
say "Recovery and removal at the reset pins are judged by sign-off and only reported here."

# WORST PATHS
foreach {label paths} [list hold $hold "setup, gated kept flops" $setup "setup, kept flops not gated" $ungated recovery $recovery] {
    say ""
    say "worst $label endpoints"
    foreach entry [lrange $paths 0 9] { say [format "  %9.3f  %s" {*}[lrange $entry 0 1]] }
}
close $report
if {[llength $hold]} {
    report_checks -path_delay min -from [get_ports $port] -through $reset_pins -to [lindex $hold 0 2] \
        -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
}
if {[llength $ungated]} {
    report_checks -path_delay max -from [get_ports $port] -through $reset_pins -to [lindex $ungated 0 2] \
        -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
}
if {[llength $setup]} {
    set sta_preset_clear_arcs_enabled 0
    report_checks -path_delay max -from [get_ports $port] -to [lindex $setup 0 2] \
        -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "cs clear check: FAIL at $corner"
    exit 1
}
puts "cs clear check: met at $corner"
