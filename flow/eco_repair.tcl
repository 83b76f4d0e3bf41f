# LIBRARIES AND DESIGN
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(SNC_BUILD)/views/*.lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(SNC_DB)

# The port budgets count from the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(SNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] global_route.tcl]

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(SNC_OUT)
set report $out.txt
set stream [open $report w]
close $stream

proc report_state {report title} {
    set stream [open $report a]
    puts $stream "\n$title"
    puts $stream "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    close $stream
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report
}

proc route_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "eco_repair: no violation report at $drc_report"
    }
    set stream [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $violations
}

proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    return [lsort $names]
}

# CLOCK PINS
# Sign-off holds the slew at every register clock pin to 150 ps at the typical corner, which this
# session does not load. At the slow corner these pins read 1.5 to 2.1 times their typical slew,
# so every clock net with a register pin above 0.19 ns here gets its driver one size up, and so
# does the driver ahead of it where that driver's input is above the same slew.
set clock_pin_limit 0.19
proc clock_pin_drivers {limit} {
    set drivers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set input_slew [get_property $input slew_max]
            if {$input_slew eq "" || $input_slew <= $limit} continue
            set upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {[llength $upstream] != 1} continue
            set upstream_cell [get_cells -of_objects $upstream]
            dict set drivers [get_full_name $upstream_cell] $upstream_cell
        }
    }
    return $drivers
}

proc upsize {name cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} { return "" }
    set best ""
    foreach lib_cell [get_lib_cells ${family}_*] {
        if {![regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> other]} continue
        if {$other > $size && ($best eq "" || $other < $best)} { set best $other }
    }
    if {$best eq ""} { return "" }
    if {[catch {replace_cell $cell ${family}_$best} message]} { return "" }
    return "$name $master ${family}_$best"
}

remove_fillers

# REPAIR ROUNDS
# Where the south band and the middle gap are full, the router takes some new nets on detours
# several times their length, which only the extraction after routing shows. Each round repairs
# what the last one left, on the extracted wires of the whole design.
set drc_report ${out}_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
for {set round 1} {$round <= 6} {incr round} {
    extract_parasitics -ext_model_file $rules -for_timing
    report_state $report "ROUND $round, ROUTED WIRES"
    set cs_loads [get_pins -of_objects [get_nets host_cs_n] -filter "direction == input"]
    set cs_buffered [expr {[llength $cs_loads] == 1
        && [get_property [get_lib_cells -of_objects [get_cells -of_objects $cs_loads]] is_buffer]}]
    set clock_drivers [clock_pin_drivers $clock_pin_limit]
    set stream [open $report a]
    puts $stream "clock drivers with register pins over $clock_pin_limit ns: [dict size $clock_drivers]"
    close $stream
    if {$cs_buffered && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
            && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![dict size $clock_drivers]} break

    array unset old_master
    array unset old_location
    foreach inst [$block getInsts] {
        set old_master([$inst getName]) [[$inst getMaster] getName]
        set old_location([$inst getName]) [$inst getLocation]
    }
    array unset old_pins
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set old_pins([$net getName]) [net_pins $net]
    }

    global_route -start_incremental

    # Spare flops
    # Legalization after the tree and global routing moves flops by a few sites, which can give a
    # spare flop other nearest neighbours than it had when the tree was built.
    if {$round == 1} { source [file join [file dirname [info script]] spare_connect.tcl] }

    # Clock drivers, one size up
    set stream [open $report a]
    dict for {name cell} $clock_drivers {
        set change [upsize $name $cell]
        puts $stream [expr {$change eq "" ? "$name: kept, no larger cell or not to be touched" : "upsized $change"}]
    }
    close $stream

    # CS# input buffer
    # host_cs_n drives the kept CS# clear delay directly, so the flow's port buffering passed it
    # over. The buffer goes in the core next to the pin, ahead of both loads.
    if {!$cs_buffered} {
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set pin_box [[lindex [[$block findBTerm host_cs_n] getBPins] 0] getBBox]
        set x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]) / double($dbu)}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
        insert_buffer -net [get_nets host_cs_n] -buffer_cell sky130_fd_sc_hd__buf_2 \
            -location [list $x $y] -buffer_name cs_input -net_name cs_input
    }

    # Slew and load
    # The margins cover wires that the router lays longer than estimated, and the flow's extraction,
    # which reads long nets about a fifth lighter than sign-off. test_mode is freed for the repair
    # alone: under its case analysis the timer leaves the clock-gate test enables unrepaired, while
    # sign-off holds them to the slew limit in both modes.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 30 -cap_margin 20 -match_cell_footprint
    set_case_analysis 0 [get_ports test_mode]

    # Setup and hold
    # The detours also lengthen paths, so setup is repaired where the routed wires leave a miss.
    # Cells are not moved for it, to keep the other wires.
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin 0 -skip_cell_moves -match_cell_footprint
    }
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin 0.05 -skip_cell_moves -match_cell_footprint
    }
    report_state $report "ROUND $round, AFTER REPAIR (estimates on changed nets)"

    # Legalization
    # Unchanged cells are locked so that only new and resized cells move, then set back to placed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![info exists old_master($name)]} continue
        if {[[$inst getMaster] getName] ne $old_master($name)} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of changed nets
    # Every net whose pins changed, or sit on a new, moved or resized cell, is routed anew.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists old_master($name)] && [[$inst getMaster] getName] eq $old_master($name)
                && [$inst getLocation] eq $old_location($name)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} { dict set touched $name 1 }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco_repair: round $round, [dict size $touched] nets changed, $destroyed wires removed"

    global_route -end_incremental -allow_congestion
    if {[dict size $touched] == 0} break

    # Detailed routing
    # A further call goes on from the wires of the last, so a few violations left by the first call
    # get more passes. Antennas are repaired without a margin here, since every repaired net is
    # routed again.
    detailed_route {*}$route_args
    for {set pass 1} {$pass <= 3} {incr pass} {
        set antennas [check_antennas]
        if {$antennas == 0 && [route_violations $drc_report] == 0} break
        if {$antennas > 0} { repair_antennas }
        detailed_route {*}$route_args
    }
    set violations [route_violations $drc_report]
    if {$violations > 0} {
        error "eco_repair: the detailed router left $violations violations, listed in $drc_report"
    }
}

source [file join [file dirname [info script]] detour_reroute.tcl]

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# RESULTS
extract_parasitics -ext_model_file $rules
write_spef $out.spef
read_spef $out.spef
report_state $report "ECO RESULT"
check_antennas -report_file ${out}_antennas.rpt

write_db $out.odb
write_def $out.def
write_verilog $out.v
