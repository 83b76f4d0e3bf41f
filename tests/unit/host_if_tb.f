-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/sync_2ff.sv
rtl/sync_3ff.sv
rtl/cs_reset_delay.sv
rtl/gray_count_sync.sv
rtl/async_fifo.sv
rtl/status_bridge.sv
rtl/host_cmd_decoder.sv
rtl/host_read_path.sv
rtl/host_if.sv
tests/unit/host_if_tb.sv
