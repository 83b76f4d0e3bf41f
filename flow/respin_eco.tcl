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
source $::env(SNC_PLAN)

set block [ord::get_db_block]

# The reset trees are dont_touch in the base, which stops odb from joining a spare flop to them.
# The patch only adds loads there, so the flag is lifted on this copy.
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SNC_SPARE_REACH) * $dbu}]
set limit $::env(SNC_RESPIN_LIMIT)
set report [open $::env(SNC_REPORT) w]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc um {value} {
    return [format %.1f [expr {$value / $::dbu}]]
}

# Cells on a net other than the given one, as points
proc net_points {net {skip ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} { lappend points [centre [$iterm getInst]] }
    }
    return $points
}

# Clock port above a clock pin through buffers and inverters, or "" behind a clock gate
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)} $master]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# SPARE CELLS
# A spare cell is free while every input is on its group's tie nets, and a spare flop while its
# data input is.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} continue
    dict lappend spares $kind $inst
}

proc free {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    set ties [list spare_${group}_low spare_${group}_high]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE RESET_B}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $ties [$net getName]] < 0} { return 0 }
    }
    return 1
}

proc nearest_free {kind point {filter ""}} {
    set best ""
    set best_distance ""
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]] || ![free $inst]} continue
        if {$filter ne "" && ![{*}$filter $inst]} continue
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    return $best
}

proc count_free {point limit} {
    set counts {}
    foreach kind {flop nand nor mux inv} {
        set total 0
        set near 0
        foreach inst [dict get $::spares $kind] {
            if {[dict exists $::used [$inst getName]] || ![free $inst]} continue
            incr total
            if {$point ne "" && [distance [centre $inst] $point] <= $limit} { incr near }
        }
        dict set counts $kind [list $total $near]
    }
    return $counts
}

# Connects a spare cell's pin, lifting the dont_touch that the spare cells carry meanwhile
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch 1
}

proc ungated_clock {port inst} {
    return [expr {[clock_port [[$inst findITerm CLK] getNet]] eq $port}]
}

# The base net of a list that has a pin nearest to a point
proc nearest_net {names point} {
    set best ""
    set best_distance ""
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 40 "plan names net $name, which the layout lacks" }
        foreach inst_point [net_points $net] {
            set gap [distance $inst_point $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} { set best [$::block findNet [lindex $names 0]] }
    return $best
}

# MAPPING
set used {}
set pending {}
set results {}
set before [count_free "" 0]
foreach change $respin_changes {
    set number [dict get $change number]
    set prefix respin_${number}
    set nets {}
    set places {}
    set rows {}
    set loads {}

    # Where the change's results go: the loads of each replaced net, else its inputs
    set anchor_points {}
    foreach replacement [dict get $change replacements] {
        lassign $replacement port name
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 41 "plan replaces net $name, which the layout lacks" }
        set pins {}
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend pins $iterm } }
        dict set loads $port [list $pins [$net getBTerms]]
        foreach iterm $pins { lappend anchor_points [centre [$iterm getInst]] }
    }
    if {$anchor_points eq ""} {
        foreach {port names} [dict get $change inputs] { lappend anchor_points {*}[net_points [$block findNet [lindex $names 0]]] }
    }
    set anchor [mean $anchor_points]

    # Registers first, on a free spare flop of their clock that no gate holds
    foreach register [dict get $change registers] {
        lassign $register name d_ref q_ref clock resets
        set flop [nearest_free flop $anchor [list ungated_clock $clock]]
        if {$flop eq ""} { utl::error FLW 42 "no free spare flop on the ungated $clock tree for $name" }
        dict set used [$flop getName] 1
        dict set places $q_ref [centre $flop]
        # The output net takes the register's name, by which the equivalence check pairs it.
        set q_net [[$flop findITerm Q] getNet]
        if {[$block findNet $name] ne "NULL"} { utl::error FLW 47 "net $name exists already" }
        $q_net rename $name
        dict set nets $q_ref $q_net
        set reset_net [expr {$resets eq "" ? "" : [nearest_net $resets [centre $flop]]}]
        dict set pending $flop [list $d_ref $reset_net]
        lappend rows [list $name sdfrtp_1 [$flop getName] [distance [centre $flop] $anchor] register]
    }

    # Gates in the order their inputs become known
    set gates [dict get $change gates]
    set inputs [dict get $change inputs]
    while {[llength $gates] > 0} {
        set progress 0
        set waiting {}
        foreach gate $gates {
            lassign $gate gate_name kind pins out
            set points {}
            set ready 1
            foreach {pin ref} $pins {
                if {[dict exists $inputs $ref]} {
                    lappend points [mean [net_points [$block findNet [lindex [dict get $inputs $ref] 0]]]]
                } elseif {[dict exists $places $ref]} {
                    lappend points [dict get $places $ref]
                } else {
                    set ready 0
                }
            }
            if {!$ready} {
                lappend waiting $gate
                continue
            }
            if {[dict exists $loads $out]} {
                foreach iterm [lindex [dict get $loads $out] 0] { lappend points [centre [$iterm getInst]] }
            }
            set point [mean $points]
            set inst [nearest_free $kind $point]
            if {$inst eq ""} { utl::error FLW 43 "no free spare $kind for change $number" }
            dict set used [$inst getName] 1
            set net [odb::dbNet_create $block ${prefix}_[string trim $out _]]
            set out_pin [expr {$kind eq "mux" ? "X" : "Y"}]
            attach $inst $out_pin $net
            dict set nets $out $net
            dict set places $out [centre $inst]
            foreach {pin ref} $pins {
                if {[dict exists $inputs $ref]} {
                    attach $inst $pin [nearest_net [dict get $inputs $ref] [centre $inst]]
                } else {
                    attach $inst $pin [dict get $nets $ref]
                }
            }
            lappend rows [list $gate_name $kind [$inst getName] [distance [centre $inst] $point] gate]
            incr progress
        }
        if {!$progress} { utl::error FLW 44 "change $number: gates wait on inputs that nothing drives" }
        set gates $waiting
    }

    # Register pins, and the replaced nets' loads onto the new functions
    dict for {flop entry} $pending {
        lassign $entry d_ref reset_net
        set d_net [expr {[dict exists $nets $d_ref] ? [dict get $nets $d_ref] : [nearest_net [dict get $inputs $d_ref] [centre $flop]]}]
        attach $flop D $d_net
        if {$reset_net ne ""} { attach $flop RESET_B $reset_net }
    }
    set pending {}
    foreach replacement [dict get $change replacements] {
        lassign $replacement port name
        set net [dict get $nets $port]
        lassign [dict get $loads $port] pins ports
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        foreach bterm $ports {
            utl::error FLW 45 "replaced net $name drives port [$bterm getName]"
        }
    }
    dict set results $number [dict create rows $rows anchor $anchor targets [dict get $change targets] \
        replacements [dict get $change replacements]]
}
set pending {}

# TIMING
# Placement parasitics for every net, routed or not, with the base constraints.
set ::clock_tree_built 1
read_sdc $::env(SNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {pin delay scene {to 0}} {
    set option [expr {$to ? "-to" : "-through"}]
    set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -corner $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "-" }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc output_pin {inst} {
    foreach iterm [[$::block findInst $inst] getITerms] {
        if {[$iterm isOutputSignal]} { return $inst/[[$iterm getMTerm] getName] }
    }
}

# REPORT
puts $report "Respin dry run on [file tail $::env(SNC_DB)], placement parasitics, slack in ns"
puts $report "Setup at ss_100C_1v60 (slow) and hold at ff_n40C_1v95 (fast), worst path through each cell's output;"
puts $report "for a register, setup and hold at its data input and setup through its output."
dict for {number result} $results {
    set rows [dict get $result rows]
    set gates [llength [lsearch -all -index 4 $rows gate]]
    set registers [llength [lsearch -all -index 4 $rows register]]
    set total [expr {$gates + $registers}]
    puts $report "\nCHANGE $number: [expr {$total <= $limit ? "" : "OVER THE LIMIT, "}]$total spare cells ($registers flops, $gates gates), limit $limit"
    puts $report "registers changed or added: [llength [dict get $result targets]], [join [lrange [dict get $result targets] 0 5] {, }][expr {[llength [dict get $result targets]] > 6 ? ", ..." : ""}]"
    foreach replacement [dict get $result replacements] {
        puts $report "base net [lindex $replacement 1] gives its loads to the new function"
    }
    lassign [dict get $result anchor] x y
    puts $report "logic joined around ([um $x], [um $y]) um"
    puts $report [format "%-8s %-6s %-18s %8s %8s %8s %8s %8s" cell kind spare "dist_um" "setup_ss" "hold_ff" "setup_ff" "q_setup"]
    foreach row $rows {
        lassign $row name kind spare gap role
        if {$role eq "register"} {
            set pin $spare/D
            puts $report [format "%-8s %-6s %-18s %8s %8s %8s %8s %8s" $name $kind $spare [um $gap] \
                [worst $pin max slow 1] [worst $pin min fast 1] [worst $pin max fast 1] [worst $spare/Q max slow]]
        } else {
            set pin [output_pin $spare]
            puts $report [format "%-8s %-6s %-18s %8s %8s %8s %8s %8s" $name $kind $spare [um $gap] \
                [worst $pin max slow] [worst $pin min fast] [worst $pin max fast] ""]
        }
    }
}

# Worst new path of each change in full
dict for {number result} $results {
    set pins {}
    foreach row [dict get $result rows] {
        lassign $row name kind spare gap role
        lappend pins [expr {$role eq "register" ? "$spare/D" : [output_pin $spare]}]
    }
    puts $report "\nWORST NEW PATH OF CHANGE $number AT THE SLOW CORNER"
    close $report
    report_checks -through [get_pins $pins] -path_delay max -corner slow -format full_clock_expanded -digits 3 >> $::env(SNC_REPORT)
    set report [open $::env(SNC_REPORT) a]
}

# The revision's read clear on REFRESH is masked on the clk edges between hclk edges, so its
# constraints give the AHB inputs two clk cycles there. The exception is applied here alone.
dict for {number result} $results {
    foreach row [dict get $result rows] {
        lassign $row name kind spare gap role
        if {$name ne "refresh"} continue
        set ahb [get_ports {ahb_hsel ahb_hready ahb_htrans[1] ahb_hwrite ahb_haddr[*]}]
        set_multicycle_path 2 -setup -end -from $ahb -to [get_pins $spare/D]
        set_multicycle_path 1 -hold -end -from $ahb -to [get_pins $spare/D]
        puts $report "\nrefresh ($spare/D) with two clk cycles from the AHB inputs: setup_ss [worst $spare/D max slow 1], hold_ff [worst $spare/D min fast 1]"
    }
}

# SPARES LEFT
set after [count_free "" 0]
puts $report "\nSPARES FREE (of [llength [dict get $spares flop]] groups)"
puts $report [format "%-6s %8s %8s %s" kind before after "within [um $reach] um of each change"]
foreach kind {flop nand nor mux inv} {
    set near {}
    dict for {number result} $results {
        lappend near "$number: [lindex [dict get [count_free [dict get $result anchor] $reach] $kind] 1]"
    }
    puts $report [format "%-6s %8d %8d %s" $kind [lindex [dict get $before $kind] 0] [lindex [dict get $after $kind] 0] [join $near {, }]]
}
close $report

write_verilog $::env(SNC_NETLIST)
utl::info FLW 46 "respin dry run written to $::env(SNC_REPORT)"
