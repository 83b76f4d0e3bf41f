-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/bch_pkg.sv
rtl/ahb_slave.sv
rtl/array_if.sv
rtl/async_fifo.sv
rtl/bad_block_table.sv
rtl/bbt_remap.sv
rtl/bch_encoder.sv
rtl/buffer_port.sv
rtl/clock_gate.sv
rtl/cs_reset_delay.sv
rtl/ecc_chien.sv
rtl/ecc_fix_queue.sv
rtl/ecc_lane.sv
rtl/ecc_solver.sv
rtl/ecc_syndrome.sv
rtl/fill_path.sv
rtl/fix_arbiter.sv
rtl/gf_mul.sv
rtl/gray_count_sync.sv
rtl/host_cmd_decoder.sv
rtl/host_if.sv
rtl/host_read_path.sv
rtl/page_ctrl.sv
rtl/program_path.sv
rtl/reset_sync.sv
rtl/sambre_snc.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/status_bridge.sv
rtl/sync_2ff.sv
rtl/sync_3ff.sv
tests/unit/refresh_reset_tb.sv
