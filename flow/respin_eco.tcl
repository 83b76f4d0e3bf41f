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
# The patch only adds loads there, so the flag is lifted here and set again before the database
# is written.
set base_dont_touch {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend base_dont_touch $net
        $net setDoNotTouch 0
    }
}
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

# The base net of a list that has a pin nearest to a point. A port's own net reaches logic only
# through the port's buffer, so it is taken only when the list offers no other net.
proc nearest_net {names point} {
    set best ""
    set best_distance ""
    set nets {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 40 "plan names net $name, which the layout lacks" }
        lappend nets $net
    }
    set inside [lmap net $nets { if {[llength [$net getBTerms]]} continue; set net }]
    if {[llength $inside]} { set nets $inside }
    foreach net $nets {
        foreach inst_point [net_points $net] {
            set gap [distance $inst_point $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} { set best [lindex $nets 0] }
    return $best
}

proc net_pins {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    return [lsort $names]
}

array set base_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { set base_pins([$net getId]) [net_pins $net] }
}

# SLACK FROM AN EARLIER PLAN
# A first run on placement parasitics writes the slack through each new cell's output
# (SNC_RESPIN_SLACK_OUT); the routed run reads it (SNC_RESPIN_SLACK) and charges the wire of
# a net more, the less slack it had, up to eight times below 0.
set slack_weights {}
if {[info exists ::env(SNC_RESPIN_SLACK)] && $::env(SNC_RESPIN_SLACK) ne ""} {
    set stream [open $::env(SNC_RESPIN_SLACK)]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] != 3} continue
        lassign $line number name slack
        if {$slack eq "-"} continue
        dict set slack_weights "$number $name" [expr {min(8.0, 1.0 + max(0.0, 3.0 - $slack))}]
    }
    close $stream
}

proc slack_weight {name} {
    set key "$::respin_number $name"
    return [expr {[dict exists $::slack_weights $key] ? [dict get $::slack_weights $key] : 1.0}]
}

# MAPPING
set near {}
if {[info exists ::env(SNC_RESPIN_NEAR)]} {
    foreach {name x y} $::env(SNC_RESPIN_NEAR) { dict set near $name [list $x $y] }
}
set used {}
set pending {}
set results {}
set before [count_free "" 0]
foreach change $respin_changes {
    set number [dict get $change number]
    set ::respin_number $number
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

    # Registers first, on a free spare flop of their clock that no gate holds, next to the
    # anchor or to the point in um that SNC_RESPIN_NEAR gives for the register
    foreach register [dict get $change registers] {
        lassign $register name d_ref q_ref clock resets
        set register_anchor $anchor
        if {[dict exists $near $name]} {
            lassign [dict get $near $name] x y
            set register_anchor [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
        }
        set flop [nearest_free flop $register_anchor [list ungated_clock $clock]]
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

    # Gates in the order their inputs become known, each first on the nearest free spare
    set gates [dict get $change gates]
    set inputs [dict get $change inputs]
    set input_points {}
    dict for {ref names} $inputs {
        set points {}
        foreach name $names { lappend points {*}[net_points [$block findNet $name]] }
        dict set input_points $ref $points
    }
    set order {}
    set plan {}
    while {[llength $gates] > 0} {
        set waiting {}
        foreach gate $gates {
            lassign $gate gate_name kind pins out
            set points {}
            set ready 1
            foreach {pin ref} $pins {
                if {[dict exists $inputs $ref]} {
                    lappend points [mean [dict get $input_points $ref]]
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
            dict set places $out [centre $inst]
            dict set plan $gate_name [list $inst $point]
            lappend order $gate
        }
        if {[llength $waiting] == [llength $gates]} {
            utl::error FLW 44 "change $number: gates wait on inputs that nothing drives"
        }
        set gates $waiting
    }

    # Then each gate moves to the free spare of its kind that shortens the wires most. Nets that
    # a spare drives are costed by their star length, with a steep charge above
    # SNC_RESPIN_NET_UM, since a spare cell drives little; a base net that a spare taps is
    # costed at half its added length, and steeply above half that limit, since its driver was
    # sized for its own loads.
    set net_limit [expr {$::env(SNC_RESPIN_NET_UM) * $dbu}]
    set q_refs {}
    foreach register [dict get $change registers] { lappend q_refs [lindex $register 2] [lindex $register 0] }
    proc plan_sinks {order pending loads inputs} {
        set sinks {}
        foreach gate $order {
            lassign $gate gate_name kind pins out
            foreach {pin ref} $pins { if {![dict exists $inputs $ref]} { dict lappend sinks $ref [list gate $gate_name] } }
        }
        dict for {flop entry} $pending {
            set d_ref [lindex $entry 0]
            if {![dict exists $inputs $d_ref]} { dict lappend sinks $d_ref [list point [centre $flop]] }
        }
        dict for {port entry} $loads {
            foreach iterm [lindex $entry 0] { dict lappend sinks $port [list point [centre [$iterm getInst]]] }
        }
        return $sinks
    }
    proc star_length {point ref sinks position} {
        set length 0.0
        if {![dict exists $sinks $ref]} { return 0.0 }
        foreach sink [dict get $sinks $ref] {
            lassign $sink type value
            set other [expr {$type eq "gate" ? [dict get $position $value] : $value}]
            set length [expr {$length + abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
        }
        return $length
    }
    proc plan_cost {order plan places q_refs inputs input_points sinks net_limit} {
        set tap_limit [expr {0.5 * $net_limit}]
        set position {}
        foreach gate $order {
            set point [centre [lindex [dict get $plan [lindex $gate 0]] 0]]
            dict set position [lindex $gate 0] $point
            dict set places [lindex $gate 3] $point
        }
        set cost 0.0
        foreach gate $order {
            lassign $gate gate_name kind pins out
            set point [dict get $position $gate_name]
            foreach {pin ref} $pins {
                if {![dict exists $inputs $ref]} continue
                set nearest ""
                foreach other [dict get $input_points $ref] {
                    set gap [expr {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
                    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
                }
                if {$nearest ne ""} { set cost [expr {$cost + 0.5 * $nearest + 4.0 * max(0.0, $nearest - $tap_limit)}] }
            }
            set length [star_length $point $out $sinks $position]
            set cost [expr {$cost + [slack_weight $gate_name] * ($length + 8.0 * max(0.0, $length - $net_limit))}]
        }
        foreach {ref name} $q_refs {
            set length [star_length [dict get $places $ref] $ref $sinks $position]
            set cost [expr {$cost + [slack_weight $name] * ($length + 8.0 * max(0.0, $length - $net_limit))}]
        }
        return $cost
    }
    proc improve_plan {order plan_name used_name places q_refs inputs input_points sinks net_limit} {
        upvar $plan_name plan $used_name used
        set reach_plan [expr {300.0 * $::dbu}]
        set cost [plan_cost $order $plan $places $q_refs $inputs $input_points $sinks $net_limit]
        for {set pass 1} {$pass <= 8} {incr pass} {
            set moved 0
            foreach gate $order {
                lassign $gate gate_name kind pins out
                lassign [dict get $plan $gate_name] current point
                set here [centre $current]
                set best $current
                set best_cost $cost
                foreach candidate [dict get $::spares $kind] {
                    if {[dict exists $used [$candidate getName]] || ![free $candidate]} continue
                    if {[distance [centre $candidate] $here] > $reach_plan} continue
                    dict set plan $gate_name [list $candidate $point]
                    set trial [plan_cost $order $plan $places $q_refs $inputs $input_points $sinks $net_limit]
                    if {$trial < $best_cost - 0.5 * $::dbu} {
                        set best $candidate
                        set best_cost $trial
                    }
                }
                dict set plan $gate_name [list $best $point]
                if {$best ne $current} {
                    dict unset used [$current getName]
                    dict set used [$best getName] 1
                    set cost $best_cost
                    incr moved
                }
            }
            if {$moved == 0} break
        }
        return $cost
    }

    set sinks [plan_sinks $order $pending $loads $inputs]
    set cost [improve_plan $order plan used $places $q_refs $inputs $input_points $sinks $net_limit]

    # Repeaters
    # A spare mux with its select and other input on the group's low tie is a buffer. A net longer
    # than its driver can carry, SNC_RESPIN_NET_UM times a factor for the driver's kind, gets one
    # such buffer for each further share of that length, two at most.
    set reach_factor {nor 1.5 nand 2.5 inv 3.0 mux 3.0 flop 3.0}
    set position {}
    foreach gate $order { dict set position [lindex $gate 0] [centre [lindex [dict get $plan [lindex $gate 0]] 0]] }
    set drivers {}
    foreach gate $order { dict set drivers [lindex $gate 3] [list [lindex $gate 1] [dict get $position [lindex $gate 0]]] }
    foreach {ref name} $q_refs { dict set drivers $ref [list flop [dict get $places $ref]] }
    set final_ref {}
    set repeated 0
    dict for {ref driver} $drivers {
        lassign $driver kind point
        set length [star_length $point $ref $sinks $position]
        set carry [expr {[dict get $reach_factor $kind] * $net_limit}]
        if {$length <= $carry} continue
        set count [expr {min(2, int(ceil($length / $carry)) - 1)}]
        set far [mean [lmap sink [dict get $sinks $ref] {
            expr {[lindex $sink 0] eq "gate" ? [dict get $position [lindex $sink 1]] : [lindex $sink 1]}
        }]]
        set last ${ref}_r$count
        set order [lmap gate $order {
            lassign $gate gate_name kind_of pins out
            list $gate_name $kind_of [lmap item $pins { expr {$item eq $ref ? $last : $item} }] $out
        }]
        dict for {flop entry} $pending {
            if {[lindex $entry 0] eq $ref} { dict set pending $flop [lreplace $entry 0 0 $last] }
        }
        if {[dict exists $loads $ref]} {
            dict set loads $last [dict get $loads $ref]
            dict unset loads $ref
            dict set final_ref $ref $last
        }
        set input $ref
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / ($count + 1)}]
            set x [expr {[lindex $point 0] + $fraction * ([lindex $far 0] - [lindex $point 0])}]
            set y [expr {[lindex $point 1] + $fraction * ([lindex $far 1] - [lindex $point 1])}]
            set inst [nearest_free mux [list $x $y]]
            if {$inst eq ""} { utl::error FLW 51 "no free spare mux to repeat $ref" }
            dict set used [$inst getName] 1
            dict set plan ${ref}_r$index [list $inst [list $x $y]]
            lappend order [list ${ref}_r$index mux [list A0 $input] ${ref}_r$index]
            set input ${ref}_r$index
            incr repeated
        }
        utl::info FLW 52 "change $number: $ref ([um $length] um from a $kind) gets $count repeaters"
    }
    if {$repeated > 0} {
        set sinks [plan_sinks $order $pending $loads $inputs]
        set cost [improve_plan $order plan used $places $q_refs $inputs $input_points $sinks $net_limit]
    }
    utl::info FLW 49 "change $number: spare plan cost [um $cost] um"

    # Connections
    foreach gate $order {
        lassign $gate gate_name kind pins out
        lassign [dict get $plan $gate_name] inst point
        set net [odb::dbNet_create $block ${prefix}_[string trim $out _]]
        set out_pin [expr {$kind eq "mux" ? "X" : "Y"}]
        attach $inst $out_pin $net
        dict set nets $out $net
        dict set places $out [centre $inst]
    }
    foreach gate $order {
        lassign $gate gate_name kind pins out
        lassign [dict get $plan $gate_name] inst point
        foreach {pin ref} $pins {
            if {[dict exists $inputs $ref]} {
                attach $inst $pin [nearest_net [dict get $inputs $ref] [centre $inst]]
            } else {
                attach $inst $pin [dict get $nets $ref]
            }
        }
        lappend rows [list $gate_name $kind [$inst getName] [distance [centre $inst] $point] gate]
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
        if {[dict exists $final_ref $port]} { set port [dict get $final_ref $port] }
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
set ::clock_tree_built 1
foreach sdc $::env(SNC_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING
# Only nets whose pins changed are routed again, on met1 to met4. Every other net is dont_touch
# for the while, so that the router keeps its wires and routes round them.
set routed [info exists ::env(SNC_RESPIN_OUT)]
if {$routed} {
    source [file join [file dirname [info script]] respin_route.tcl]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SNC_RESPIN_OUT).spef
    read_spef $::env(SNC_RESPIN_OUT).spef
} else {
    estimate_parasitics -placement
}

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
puts $report "Respin [expr {$routed ? "ECO" : "dry run"}] on [file tail $::env(SNC_DB)], [expr {$routed ? "extracted" : "placement"}] parasitics, slack in ns"
if {$routed} { puts $report [join $route_rows "\n"] }
puts $report "Setup at ss_100C_1v60 (slow) and hold at ff_n40C_1v95 (fast), worst path through each cell's output;"
puts $report "for a register, setup and hold at its data input and setup through its output."
dict for {number result} $results {
    set rows [dict get $result rows]
    set gates [llength [lsearch -all -index 4 $rows gate]]
    set registers [llength [lsearch -all -index 4 $rows register]]
    set total [expr {$gates + $registers}]
    puts $report "\nCHANGE $number: [expr {$gates <= $limit ? "" : "OVER THE LIMIT, "}]$gates spare gates and $registers flops ($total cells), limit $limit gates"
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

if {[info exists ::env(SNC_RESPIN_SLACK_OUT)]} {
    set stream [open $::env(SNC_RESPIN_SLACK_OUT) w]
    dict for {number result} $results {
        foreach row [dict get $result rows] {
            lassign $row name kind spare gap role
            set pin [expr {$role eq "register" ? "$spare/Q" : [output_pin $spare]}]
            puts $stream [list $number $name [worst $pin max slow]]
        }
    }
    close $stream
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

foreach net $base_dont_touch { $net setDoNotTouch 1 }
write_verilog $::env(SNC_NETLIST)
if {$routed} {
    write_db $::env(SNC_RESPIN_OUT).odb
    write_def $::env(SNC_RESPIN_OUT).def
}
utl::info FLW 46 "respin report written to $::env(SNC_REPORT)"
