include = ["signoff/sambre_snc.limits.toml", "signoff/sambre_snc.common.toml"]
design = "design.json"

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

# HAND-OFF VIEWS
# Committed copies of what make views writes from the repaired database.
[[rebuilt]]
committed = "views/sambre_snc/sambre_snc.lef"
built = "$build/views_out/sambre_snc/sambre_snc.lef"

[[rebuilt]]
committed = "views/sambre_snc/sambre_snc_*.lib"
built = "$build/views_out/sambre_snc/sambre_snc_*.lib"
