# Viviers-CCS sign-off at 770 MHz
include = ["signoff/viviers_ccs.limits.toml", "signoff/viviers_ccs_common.toml", "signoff/viviers_ccs_512.toml"]
design = "design.json"
patience = 3

# Layout folder, which a run may point at a saved copy
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/viviers_ccs.sdc"]

# Scan shift, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/viviers_ccs_shift.sdc"]
