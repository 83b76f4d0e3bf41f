-DFUNCTIONAL
-DUNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/fill_path.sv
rtl/fix_arbiter.sv
rtl/buffer_port.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tests/unit/core_page_read_tb.sv
