# Sambre-SNC sign-off limits, from the specification's targets
kind = "block"
kit = "sky130hd"
cells = 166000                 # twice the planned 83,000 standard cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries the power grid

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

[timing]
max_delay_ns = 20.0            # longest bound on a crossing or an asynchronous input, counted from the
                               # launching edge: one SCK period. CS# is launched 13 ns before the block
                               # by the host budget, and keeps the 7 ns inside that every host input has.

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sck"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
against = "pin"                # package, pad ring and data-sheet clock-to-output use the rest of the SCK cycle
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = "*"                     # clocks, resets, scan, and every port in scan shift
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_max_lane_cycles"     # core cycles a lane spends on one codeword, worst run
max = 1150

[[goal]]
figure = "die_area_um2"              # 3:2 outline at 55% starting utilization, fixed at RTL freeze:
max = 3868854                        # 2,409 x 1,606 um from the frozen netlist's cell, tap and SRAM areas
