# PORT CONTEXT OF A TIMING MODEL
# One set of clocks, drives, loads and port delays, applied alike to the block itself (with its
# derates) and to its timing model in a wrapper, so that their port slacks compare one for one.
# The clocks are ideal edges at the clock ports, propagated inside; the budgets are those of the
# sign-off limits, and the array and AHB ones count from the registers' mean clock arrival
# (SNC_ARRIVALS, written with the model). port_table writes each port's worst slack for each
# clock, check and transition.

set context_arrival [dict create]
set context_stream [open $::env(SNC_ARRIVALS)]
foreach {clock value} [read $context_stream] { dict set context_arrival $clock $value }
close $context_stream
foreach clock {clk hclk sck} {
    if {![dict exists $context_arrival $clock]} { error "port_context: no mean arrival for $clock in $::env(SNC_ARRIVALS)" }
}

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name sck -period 20.0 [get_ports host_sck]
set_propagated_clock [all_clocks]
foreach {clock setup} {clk 0.3 hclk 0.3 sck 0.6} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The block bounds its crossings with delays that the model leaves out, so they are cut here.
set_false_path -from [get_clocks sck] -to [get_clocks {clk hclk}]
set_false_path -from [get_clocks {clk hclk}] -to [get_clocks sck]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# group clock reference budget inputs outputs
set context_groups {
    host   sck  pin     13.0 {host_cs_n host_dq_in[*]} {host_dq_out[*] host_dq_oe[*]}
    array  clk  mean     4.5 {arr_rd_data[*] arr_rd_valid arr_wr_ready arr_cmd_ready arr_rsp_valid arr_rsp_fail}
                             {arr_rd_ready arr_wr_data[*] arr_wr_valid arr_cmd_op[*] arr_cmd_row[*] arr_cmd_valid}
    ahb    hclk mean     8.0 {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
                             {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
    reset  clk  mean     4.0 {rst_n} {}
    reset  hclk mean     8.0 {hrst_n} {}
    scan   clk  mean     4.0 {} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                 scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}
    scan   hclk mean     8.0 {} {scan_out[13] scan_out[14]}
    scan   sck  mean     8.0 {} {scan_out[15]}
}
foreach {group clock reference budget inputs outputs} $context_groups {
    set shift [expr {$reference eq "mean" ? [dict get $context_arrival $clock] : 0.0}]
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$budget + $shift}] [get_ports $inputs]
        set_input_delay -clock $clock -min $shift [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$budget - $shift}] [get_ports $outputs]
        set_output_delay -clock $clock -min [expr {-$shift}] [get_ports $outputs]
    }
}

# PORT TABLE
# Each port's worst slack for each clock, check and transition at the port: inputs by the clock
# that captures them, outputs by the clock that launches them, which is how the model's arcs are
# kept apart. A line: group side port clock check transition slack. The scan inputs are timed
# after the functional ports, with scan_en and test_mode at 1, since only shift uses them.
proc port_lines {stream groups} {
    set lines 0
    foreach {group group_clock reference budget inputs outputs} $groups {
        foreach {side ports} [list input $inputs output $outputs] {
            if {![llength $ports]} { continue }
            foreach port [get_ports $ports] {
                foreach clock {clk hclk sck} {
                    foreach {check delay} {setup max hold min} {
                        foreach transition {rise fall} {
                            if {$side eq "input"} {
                                set paths [find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                                    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                            } else {
                                set paths [find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                                    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                            }
                            if {![llength $paths]} { continue }
                            puts $stream [format "%s %s %s %s %s %s %.5f" $group $side [get_full_name $port] \
                                $clock $check $transition [get_property [lindex $paths 0] slack]]
                            incr lines
                        }
                    }
                }
            }
        }
    }
    return $lines
}

proc port_table {path} {
    global context_groups context_arrival
    set stream [open $path w]
    puts $stream "# group side port clock check transition slack_ns"
    set lines [port_lines $stream $context_groups]

    # SHIFT
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set chains {}
    foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} { lappend chains "scan_in\[$chain\]" }
    set shift_groups [list \
        scan clk  mean 4.0 $chains {} \
        scan hclk mean 8.0 {scan_in[13] scan_in[14]} {} \
        scan sck  mean 8.0 {scan_in[15]} {}]
    foreach {group clock reference budget inputs outputs} $shift_groups {
        set shift [dict get $context_arrival $clock]
        set_input_delay -clock $clock -max [expr {$budget + $shift}] [get_ports $inputs]
        set_input_delay -clock $clock -min $shift [get_ports $inputs]
    }
    set shift_lines [port_lines $stream $shift_groups]
    close $stream
    if {$lines == 0 || $shift_lines == 0} { error "port_table: no constrained port path ($lines functional, $shift_lines shift)" }
    return [expr {$lines + $shift_lines}]
}
