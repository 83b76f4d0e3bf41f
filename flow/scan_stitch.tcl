# SPARE FLOPS
# They take their neighbours' clock and reset first, so that they are stitched in that domain.
source [file join [file dirname [info script]] spare_connect.tcl]

# SCAN CHAINS
# The chains per domain must match the scan port clocks of the constraints. Falling-edge flops
# lead their chain so that no lockup latch is needed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk clk hclk hclk host_sck sck}

# Clock of a register pin, through clock gates, buffers and inverters
proc ::scan_clock {iterm} {
    upvar #0 scan_clock_ports ports
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[dict exists $ports [$bterm getName]]} { return [dict get $ports [$bterm getName]] }
        }
        set driver {}
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set ::scan_clock_ports $clock_ports

# Register domains
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__sdf} $master]} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set domain [scan_clock $clock_pin]
    if {$domain eq ""} { utl::error FLW 8 "no clock traced for [$inst getName]" }
    dict set flops $inst [list $domain $falling]
}

# A synchronizer's first stage reads another domain, an input port or a constant
proc ::scan_first_stage {inst} {
    upvar #0 scan_flops flops
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set domain [lindex [dict get $flops $inst] 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[string match *conb* [[$driver getMaster] getName]]} { return 1 }
        if {[dict exists $flops $driver] && [lindex [dict get $flops $driver] 0] ne $domain} { return 1 }
    }
    return 0
}
set ::scan_flops $flops

# Order by location: bands of equal count across the die, each walked east in columns,
# up and down by turns
set chains {}
foreach {domain count} $::env(SNC_SCAN_DOMAINS) {
    set members {}
    dict for {inst info} $flops {
        if {[lindex $info 0] ne $domain} continue
        lassign [$inst getLocation] x y
        lappend members [list $inst $x $y [lindex $info 1]]
    }
    set members [lsort -integer -index 2 $members]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        set part [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set column [expr {100 * $dbu}]
        set keyed [lmap member $part {
            lassign $member inst x y falling
            set slot [expr {$x / $column}]
            list [expr {1 - $falling}] $slot [expr {$slot % 2 ? -$y : $y}] $inst
        }]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]
        for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && [scan_first_stage [lindex $ordered $last]]} {incr last -1} {}
        set tail [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $tail]]
        lappend chains $ordered
    }
}
if {[llength $chains] != $::env(SNC_SCAN_CHAINS)} {
    utl::error FLW 9 "[llength $chains] chains built, [set ::env(SNC_SCAN_CHAINS)] scan ports"
}

# Stitching
proc ::scan_output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $pin connect $net
    }
    return [$pin getNet]
}

# The tie and buffers that drove a scan output in the RTL go once nothing reads them.
proc ::scan_remove_dead {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$pin isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$pin isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers { scan_remove_dead $driver }
        }
    }
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [scan_output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            $pin disconnect
            scan_remove_dead [$pin getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set spares [llength [lsearch -all -regexp [lmap inst $chain { $inst getName }] {^spare_\d+_flop$}]]
    utl::info FLW 10 "chain $index: [llength $chain] flops, $spares of them spare"
    incr index
}
global_connect
