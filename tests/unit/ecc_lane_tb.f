-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/bch_pkg.sv
rtl/gf_mul.sv
rtl/clock_gate.sv
rtl/ecc_syndrome.sv
rtl/ecc_solver.sv
rtl/ecc_chien.sv
rtl/ecc_fix_queue.sv
rtl/ecc_lane.sv
tests/unit/ecc_lane_tb.sv
