include = "signoff/sambre_snc.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "hclk"]]

[files]
synth = "build/synth/sambre_snc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sambre_snc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sambre_snc.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[power]
workload = "test=workload"
