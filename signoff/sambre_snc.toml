include = "signoff/sambre_snc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "hclk"]]

[vars]
build = "build"
stage = "eco"

[files]
synth = "$build/synth/sambre_snc.v"
def = "$build/layout/$stage.def"
gds = "$build/layout/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sambre_snc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sambre_snc.sdc"]

# MACROS
# The layout reads copies of the SRAM LEFs with a gate area on every input, so that antenna
# repair protects the macro pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_buf*.u_macro/addr0*", "u_buf*.u_macro/addr1*", "u_buf*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns slew that no kit cell drives; the SDC's 0.75 ns limit holds them"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the clock gates that synthesis infers get test_mode as their test enable there"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cmd_fifo.rd_gray", "u_host.u_cmd_fifo.wr_gray", "u_host.u_load_fifo.rd_gray", "u_host.u_load_fifo.wr_gray", "u_host.u_page_done.src_gray", "u_host.u_status.begin_toggle", "u_host.u_status.end_toggle", "u_host.u_status.held"]
reason = "Gray pointers and counts change one bit per event; the status snapshot is framed by begin and end toggles and kept only when both agree"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_cmd_fifo.mem", "u_host.u_load_fifo.mem"]
reason = "queue words are read only behind the synchronized write pointer, after they were written"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset releases the SCK side only while CS# is high and SCK is idle, as the interface's reset rules require"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["host_cs_n"]
to = ["u_host.u_cs_sync.stage1"]
reason = "CS# reaches the core only through its three-flop synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers ERROR, so HREADYOUT is 1 and HRESP is OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "NONSEQ and SEQ are served alike, so only HTRANS[1] matters; bits 30 to 27 of a table entry are reserved"
