# PORT BUDGETS ON A TIMING MODEL
# The model stands alone in a wrapper whose ports drive and load it as sign-off assumes. Budgets of
# the array and AHB ports count from the registers' mean clock arrival, so their delays are moved
# by that arrival. The host budgets count from the SCK pin.
set corner $::env(SNC_CORNER)
source [file join [file dirname [info script]] model_wrapper.tcl]
model_wrapper $corner $::env(SNC_MODEL) [file rootname $::env(SNC_REPORT)].v

# CLOCKS AND PORTS
set arrival [dict create]
set stream [open $::env(SNC_ARRIVALS)]
foreach {clock value} [read $stream] { dict set arrival $clock $value }
close $stream

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name sck -period 20.0 [get_ports host_sck]
# The clocks must be propagated. With ideal clocks the timer takes the model's clock tree delay
# out of its arcs, which then read about 3.5 ns short at ss.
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
set groups {
    host  sck  pin     13.0 {host_cs_n host_dq_in[*]} {host_dq_out[*] host_dq_oe[*]}
    array clk  mean     4.5 {arr_rd_data[*] arr_rd_valid arr_wr_ready arr_cmd_ready arr_rsp_valid arr_rsp_fail}
                            {arr_rd_ready arr_wr_data[*] arr_wr_valid arr_cmd_op[*] arr_cmd_row[*] arr_cmd_valid}
    ahb   hclk mean     8.0 {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
                            {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
}
foreach {group clock reference budget inputs outputs} $groups {
    set shift [expr {$reference eq "mean" ? [dict get $arrival $clock] : 0.0}]
    set_input_delay -clock $clock -max [expr {$budget + $shift}] [get_ports $inputs]
    set_input_delay -clock $clock -min $shift [get_ports $inputs]
    set_output_delay -clock $clock -max [expr {$budget - $shift}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {-$shift}] [get_ports $outputs]
}

# A revision's constraints for its parent, where it has them.
if {[info exists ::env(SNC_PARENT_SDC)] && $::env(SNC_PARENT_SDC) ne ""} { source $::env(SNC_PARENT_SDC) }

# REPORT
proc worst {delay ports direction} {
    set paths [find_timing_paths -path_delay $delay {*}[expr {$direction eq "input" ? [list -from [get_ports $ports]] : [list -to [get_ports $ports]]}] \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property [lindex [get_property $path points] 0] pin]]]
        }
    }
    return $worst
}

set report [open $::env(SNC_REPORT) w]
puts $report "model $::env(SNC_MODEL) at $corner, mean clock arrival [join [lmap {clock value} $arrival { format "%s %.3f ns" $clock $value }] {, }]"
puts $report [format "%-6s %-7s %-5s %7s %10s  %s" group side check budget slack_ns worst]
set unread 0
foreach {group clock reference budget inputs outputs} $groups {
    foreach {side ports direction} [list inputs $inputs input outputs $outputs output] {
        foreach delay {max min} {
            set result [worst $delay $ports $direction]
            if {$result eq ""} {
                puts $report [format "%-6s %-7s %-5s %7.1f %10s  %s" $group $side $delay $budget none "no constrained path"]
                continue
            }
            lassign $result slack endpoint startpoint
            set point [expr {$direction eq "input" ? $startpoint : $endpoint}]
            puts $report [format "%-6s %-7s %-5s %7.1f %10.3f  %s" $group $side $delay $budget $slack $point]
        }
    }
}
close $report
