include = ["signoff/sambre_snc.limits.toml", "signoff/sambre_snc.common.toml"]
design = "design_b.json"

[vars]
build = "build"

[files]
synth = "$build/synth_b_eco/sambre_snc.v"
def = "$build/respin/respin.def"
gds = "$build/respin/respin.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sambre_snc.sdc", "constraints/sambre_snc_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sambre_snc.sdc", "constraints/sambre_snc_b.sdc"]

# METAL-ONLY RESPIN
[frozen]
start = "$build/layout/eco.def"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["met5", "via4"]

# HAND-OFF VIEWS
# Committed copies of what make views-b writes from the respin database.
[[rebuilt]]
committed = "views/sambre_snc_b/sambre_snc.lef"
built = "$build/views_out/sambre_snc_b/sambre_snc.lef"

[[rebuilt]]
committed = "views/sambre_snc_b/sambre_snc_*.lib"
built = "$build/views_out/sambre_snc_b/sambre_snc_*.lib"
