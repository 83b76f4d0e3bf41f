# FABRIC RESET CROSSING AT ONE CORNER
# hrst_n is timed as a synchronous hclk input, 0 to 8 ns after an hclk edge, and its synchronizer
# asserts the fabric reset at once. Every path from hrst_n to a register's data pin therefore runs
# through a reset pin and its reset-to-Q arc, which OpenSTA times only with preset and clear arcs
# enabled, so sign-off does not see them. The assertion may reach the clk domain only through the
# synchronizer that the remap keeps for it, and every hclk register that it reaches must take it
# on the next hclk edge: setup and hold met. Reset pins themselves are recovery and removal checks,
# which sign-off judges. Scan data and enable pins are left out, since the functional mode holds
# scan_en at 0.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] timing_session.tcl]

set port hrst_n
set synchronizer_pattern u_remap.u_fabric_reset_sync.stage1*
set misses {}
set report [open $::env(SNC_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "Fabric reset crossing at $corner"
say "layout $::env(SNC_DEF), parasitics $parasitics"
if {!$tree_built} { lappend misses "the layout has no clock tree" }
if {[llength [get_ports -quiet $port]] != 1} { error "no port $port" }
foreach clock {clk hclk} {
    if {![llength [get_clocks -quiet $clock]]} { error "no clock $clock" }
}

# REGISTERS THAT THE ASSERTION CLEARS
# Found from the port through combinational cells and through the reset-to-Q arcs of the registers
# whose reset pins it reaches.
set port_term [$block findBTerm $port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} { error "no net on $port" }
set cleared [dict create]
set nets [list [$port_term getNet]]
set visited [dict create [$port_term getNet] 1]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(s?df|s?edf|dlx|dlr|s?dlclkp)|^sky130_sram} [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
            dict set cleared [$inst getName] 1
        }
        foreach out [$inst getITerms] {
            set net [$out getNet]
            if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $visited $net]} {
                dict set visited $net 1
                lappend nets $net
            }
        }
    }
}
if {![dict size $cleared]} { error "no reset pin is fed by $port" }

# Paths from the port to the data pins of registers captured by one clock, worst first
proc reset_paths {kind clock} {
    set kept {}
    if {![llength [get_clocks -quiet $clock]]} { return $kept }
    foreach path [find_timing_paths -path_delay $kind -from [get_ports $::port] -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B SCD SCE}} continue
        lappend kept [list [get_property $path slack] [get_full_name $pin] $pin [get_full_name [$pin instance]]]
    }
    return [lsort -real -index 0 $kept]
}

# A register that the assertion also clears takes the reset whatever its data input does.
proc kept_only {paths} {
    return [lmap entry $paths { if {[dict exists $::cleared [lindex $entry 3]]} continue; set entry }]
}
proc cleared_only {paths} {
    return [lmap entry $paths { if {![dict exists $::cleared [lindex $entry 3]]} continue; set entry }]
}

# With the arcs off, no path may reach a data pin: hrst_n reaches only reset pins.
set sta_preset_clear_arcs_enabled 0
set direct {}
foreach clock {clk hclk sck} { set direct [concat $direct [reset_paths max $clock]] }
set sta_preset_clear_arcs_enabled 1

set synchronizer {}
set core {}
foreach entry [reset_paths max clk] {
    if {[string match $synchronizer_pattern [lindex $entry 3]]} {
        lappend synchronizer $entry
    } else {
        lappend core $entry
    }
}
set core_hold {}
foreach entry [reset_paths min clk] {
    if {![string match $synchronizer_pattern [lindex $entry 3]]} { lappend core_hold $entry }
}
set fabric_setup_all [reset_paths max hclk]
set fabric_hold_all [reset_paths min hclk]
set fabric_setup [kept_only $fabric_setup_all]
set fabric_hold [kept_only $fabric_hold_all]
set fabric_cleared [concat [cleared_only $fabric_setup_all] [cleared_only $fabric_hold_all]]
say [format "%-56s %d" "registers whose reset pins hrst_n reaches" [dict size $cleared]]
set host [concat [reset_paths max sck] [reset_paths min sck]]

# rule: 1 = must have paths, reported; 2 = may have none, all met; 3 = must have none; 0 = reported
say ""
say [format "%-56s %6s %10s %8s  %s" check endpoints worst_ns failing verdict]
foreach {label paths rule} [list \
        "data pins reached with the reset arcs off" $direct 3 \
        "clk synchronizer of the fabric reset (setup)" $synchronizer 1 \
        "clk registers through the reset arcs (setup)" $core 3 \
        "clk registers through the reset arcs (hold)" $core_hold 3 \
        "hclk registers through the reset arcs (setup)" $fabric_setup 2 \
        "hclk registers through the reset arcs (hold)" $fabric_hold 2 \
        "hclk registers that it clears as well, setup and hold" $fabric_cleared 0 \
        "SCK registers through the reset arcs" $host 3] {
    if {![llength $paths]} {
        if {$rule == 1} { lappend misses "no path for $label" }
        say [format "%-56s %6d %10s %8s  %s" $label 0 - - [expr {$rule == 1 ? "MISS" : "none"}]]
        continue
    }
    set failing 0
    foreach entry $paths { if {[lindex $entry 0] < 0} { incr failing } }
    set worst [lindex $paths 0 0]
    if {$rule <= 1} {
        set verdict reported
    } elseif {$rule == 3} {
        set verdict MISS
        lappend misses "$label: [llength $paths] endpoints"
    } elseif {$failing} {
        set verdict MISS
        lappend misses "$label: $failing endpoints with negative slack"
    } else {
        set verdict ok
    }
    say [format "%-56s %6d %10.3f %8d  %s" $label [llength $paths] $worst $failing $verdict]
}
say "The synchronizer's slack is reported only: it takes the assertion at any time. Its paths show"
say "that the search runs through the reset arcs."

# WORST PATHS
foreach {label paths} [list "clk registers (setup)" $core "clk registers (hold)" $core_hold \
                           "hclk registers (setup)" $fabric_setup "hclk registers (hold)" $fabric_hold \
                           "clk synchronizer" $synchronizer] {
    if {![llength $paths]} continue
    say ""
    say "worst $label endpoints, of [llength $paths]"
    foreach entry [lrange $paths 0 9] { say [format "  %9.3f  %s" {*}[lrange $entry 0 1]] }
}
close $report
foreach {kind paths} [list max $core max $fabric_setup min $fabric_hold] {
    if {[llength $paths]} {
        report_checks -path_delay $kind -from [get_ports $port] -to [lindex $paths 0 2] \
            -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
    }
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
    puts "fabric reset check: FAIL at $corner"
    exit 1
}
puts "fabric reset check: met at $corner"
