# MODE
# The sign-off run names the mode in SIGNOFF_MODE (func or shift). Synthesis and layout leave it
# unset and get "implement": functional clocks with scan_en and test_mode free, so that hold repair
# also covers the shift paths.
set sdc_mode implement
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift implement}} { error "sambre_snc.sdc: unknown mode $sdc_mode" }

set clk_period 10.0
set hclk_period 20.0
set sck_period 20.0
set setup_uncertainty {clk 0.3 hclk 0.3 sck 0.6}
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
    set sck_period 40.0
    set setup_uncertainty {clk 0.3 hclk 0.3 sck 0.3}
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# hclk is clk divided by two outside the block, rising with every other clk edge, so both are timed together.
create_clock -name hclk -period $hclk_period [get_ports hclk]

create_clock -name sck -period $sck_period [get_ports host_sck]

foreach {clock setup} $setup_uncertainty {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the cells' derate.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST MODES
# Functional mode holds the scan muxes and the clock-gate test enables at their mission value.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift drives every chain through the scan inputs and opens every clock gate.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The tester holds both resets inactive while it shifts, and test mode takes the synchronizers
# out of the reset paths, so no reset edge crosses between the domains in this mode.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports hrst_n]
}

# Layout leaves scan_en free, so that the shift paths get hold repair, and holds test_mode at its
# mission value, which the sign-off modes hold it to as well.
if {$sdc_mode eq "implement"} {
    set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set host_inputs [get_ports {host_cs_n host_dq_in[*]}]
set host_outputs [get_ports {host_dq_out[*] host_dq_oe[*]}]
set array_inputs [get_ports {arr_rd_data[*] arr_rd_valid arr_wr_ready arr_cmd_ready arr_rsp_valid arr_rsp_fail}]
set array_outputs [get_ports {arr_rd_ready arr_wr_data[*] arr_wr_valid arr_cmd_op[*] arr_cmd_row[*] arr_cmd_valid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $host_outputs
set_load 0.020 $array_outputs
set_load 0.020 $ahb_outputs

# The design limit, the cell library's own. The SRAM address and mask pins carry a 0.04 ns limit
# that no driver meets, and the timer takes this command on the design, clocks and ports only, so
# the layout's copy of the macro Liberty holds those pins to the macro's default 0.5 ns instead
# (check sram-pin-slew).
set_max_transition 1.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set sck_outside [at_mean_arrival sck]

if {$sdc_mode eq "shift"} {
    set host_clock $sck_outside
    set host_budget [expr {0.4 * $sck_period}]
    set array_budget [expr {0.4 * $clk_period}]
    set ahb_budget [expr {0.4 * $hclk_period}]
} else {
    set host_clock {-clock sck}
    set host_budget 13.0
    set array_budget 4.5
    set ahb_budget 8.0
}

# Before the tree exists the layout gives SCK the insertion that the first tree measured at the
# slow corner. The host delays count from the SCK pin, so they leave that latency out.
if {$sdc_mode eq "implement" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 2.0 [get_clocks sck]
    lappend host_clock -network_latency_included
}

# Host, against the SCK pin
set_input_delay {*}$host_clock -max $host_budget $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max $host_budget $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# Array
set_input_delay {*}$clk_outside -max $array_budget $array_inputs
set_input_delay {*}$clk_outside -min 0.0 $array_inputs
set_output_delay {*}$clk_outside -max $array_budget $array_outputs
set_output_delay {*}$clk_outside -min 0.0 $array_outputs

# AHB-Lite
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Resets and test controls
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports {rst_n test_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {rst_n test_mode}]

# Both sign-off modes hold scan_en constant. In layout it only has to settle within a shift cycle
# of 40 ns, so it gets no share of the core period there.
set scan_enable_budget [expr {$sdc_mode eq "implement" ? 0.0 : 0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# For the same reason layout gives scan_en no hold check, which would only pad its tree.
if {$sdc_mode eq "implement"} {
    set_false_path -hold -from [get_ports scan_en]
}
set_input_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] [get_ports hrst_n]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hrst_n]

# Scan chains 0 to 12 hold clk registers, 13 and 14 hclk registers and 15 sck registers.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    if {$chain <= 12} {
        set outside $clk_outside
        set period $clk_period
    } elseif {$chain <= 14} {
        set outside $hclk_outside
        set period $hclk_period
    } else {
        set outside $sck_outside
        set period $sck_period
    }
    set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS
# sck is asynchronous to clk and hclk. Every crossing goes through a synchronizer, a Gray-coded
# count or fields held until a synchronized count changes, so each path is bounded by one core
# period from its launching edge and has no hold check. This also covers rst_n into the SCK side
# and host_cs_n into its clk synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sck] -to [get_clocks {clk hclk}]
set_false_path -hold -from [get_clocks sck] -to [get_clocks {clk hclk}]

# Same scheme in the other direction.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk hclk}] -to [get_clocks sck]
set_false_path -hold -from [get_clocks {clk hclk}] -to [get_clocks sck]

# host_cs_n also feeds the clk synchronizer that ends a command, and its input delay counts from
# the SCK edge. The bound counts from that edge too: one SCK period, which leaves 7 ns inside the
# block in func and 4 ns in shift. Layout keeps the shift share, so that both modes close.
set cs_crossing_bound [expr {$sdc_mode eq "implement" ? $host_budget + 4.0 : 20.0}]
set_max_delay $cs_crossing_bound -ignore_clock_latency -from [get_ports host_cs_n] -to [get_clocks clk]
