include = "signoff/sambre_snc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "hclk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/sambre_snc.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[power]
workload = "test=workload"
