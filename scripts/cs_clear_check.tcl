# CS# CLEAR TIMING AT ONE CORNER
# The clear of the per-command SCK state must reach the flops it feeds after the last SCK edge
# has been captured (hold, host_cs_n at 0 ns from the edge) and before an edge 7 ns after CS#
# rises (setup, host_cs_n at 13 ns). Both paths run through reset pins and their reset-to-Q arcs,
# which OpenSTA times only with preset and clear arcs enabled, so sign-off does not see them.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] timing_session.tcl]

set port host_cs_n
set chain_pattern u_host.u_cs_delay.*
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
set setup {}
set setup_cleared {}
foreach entry [clear_paths max] {
    if {[dict exists $cleared [lindex $entry 3]]} {
        lappend setup_cleared $entry
    } else {
        lappend setup $entry
    }
}
set recovery {}
foreach path [find_timing_paths -path_delay max -from [get_ports $port] -to $reset_pins -group_path_count 100000 -endpoint_path_count 1] {
    lappend recovery [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set recovery [lsort -real -index 0 $recovery]

say ""
say [format "%-48s %6s %10s %8s  %s" check endpoints worst_ns failing verdict]
foreach {label paths judged} [list \
        "clear after the last edge (hold)" $hold 1 \
        "clear before the next edge, kept flops (setup)" $setup 1 \
        "clear before the next edge, cleared flops" $setup_cleared 0 \
        "release before the first edge (recovery)" $recovery 0] {
    if {![llength $paths]} {
        if {$judged} { lappend misses "no path for $label" }
        say [format "%-48s %6d %10s %8s  %s" $label 0 - - [expr {$judged ? "MISS" : "none"}]]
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
    say [format "%-48s %6d %10.3f %8d  %s" $label [llength $paths] $worst $failing $verdict]
}
say "Recovery and removal at the reset pins are judged by sign-off and only reported here."

# WORST PATHS
foreach {label paths} [list hold $hold "setup, kept flops" $setup recovery $recovery] {
    say ""
    say "worst $label endpoints"
    foreach entry [lrange $paths 0 9] { say [format "  %9.3f  %s" {*}[lrange $entry 0 1]] }
}
close $report
foreach {kind paths} [list min $hold max $setup] {
    if {![llength $paths]} continue
    report_checks -path_delay $kind -from [get_ports $port] -through $reset_pins -to [lindex $paths 0 2] \
        -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "cs clear check: FAIL at $corner"
    exit 1
}
puts "cs clear check: met at $corner"
