# NETLIST AND SCAN CHAIN LENGTHS OF A LAYOUT
# Writes the netlist of a placed or final DEF for the scan shift simulation, and for each chain
# the flops that follow scan_in through their SCD pins and how many of them lead on a falling
# edge. The simulation judges the chains, so a chain that stops early is written as traced.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SNC_MACRO_LEFS) { read_lef $lef }
read_def $::env(SNC_DEF)

set block [ord::get_db_block]
write_verilog $::env(SNC_NETLIST)

# Buffers, inverters and delay cells: one input A and one output, X or Y (inverting)
proc repeater_output {master} {
    upvar #0 repeater_outputs known
    set name [$master getName]
    if {![info exists known($name)]} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
            if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
        }
        set known($name) [expr {$inputs eq "A" && $outputs in {X Y} ? $outputs : ""}]
    }
    return $known($name)
}

# SCD pins fed by a net, through repeaters, each with the inversions on its way
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        lassign [lindex $nets $index] current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set output [repeater_output [$inst getMaster]]
            if {$pin eq "SCD"} {
                lappend found [list $inst $inverted]
            } elseif {$output ne ""} {
                set out [$inst findITerm $output]
                if {[$out getNet] ne "NULL"} { lappend nets [list [$out getNet] [expr {$inverted ^ ($output eq "Y")}]] }
            }
        }
    }
    return $found
}

set lengths [open $::env(SNC_CHAINS) w]
set count $::env(SNC_SCAN_CHAINS)
for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error CHK 1 "scan_in\[$chain\] has no net" }
    set net [$port getNet]
    set length 0
    set falling 0
    set leading 1
    set inverted 0
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] != 1 || [dict exists $seen [lindex $next 0 0]]} break
        lassign [lindex $next 0] inst flip
        dict set seen $inst 1
        incr length
        set inverted [expr {$inverted ^ $flip}]
        if {[$inst findITerm CLK_N] ne "NULL"} {
            if {$leading} { incr falling }
        } else {
            set leading 0
        }
        set out [$inst findITerm Q]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }

    # Inversions from the last flop to scan_out, through the same kinds of cells
    set tail [list [list $net $inverted]]
    set reached ""
    for {set index 0} {$net ne "NULL" && $index < [llength $tail] && $index < 64} {incr index} {
        lassign [lindex $tail $index] current parity
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached $parity }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output [repeater_output [[$iterm getInst] getMaster]]
            if {$output eq ""} continue
            set out [[$iterm getInst] findITerm $output]
            if {[$out getNet] ne "NULL"} { lappend tail [list [$out getNet] [expr {$parity ^ ($output eq "Y")}]] }
        }
    }
    if {$reached eq ""} {
        utl::warn CHK 3 "chain $chain: no path found from flop $length to scan_out\[$chain\]"
        set reached $inverted
    }
    puts $lengths "$chain $length $falling $reached"
    utl::info CHK 2 "chain $chain: $length flops, $falling on a falling edge at its head, inverted $reached"
}
close $lengths
