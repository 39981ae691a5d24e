# Release 2.1.1: the 2.1 layout with the reset values of SETTLE and the
# six idle waits changed in metal alone
include = ["signoff/pmc_1g.limits.toml", "signoff/pmc_1g.modes.toml"]
name = "pmc_1g-reset-values"
design = "eco/reset_values/design.json"

[files]
synth = "build/reset-values/patched/synth/pmc.v"
def = "build/pmc_1g-reset-values/final.def"
gds = "build/pmc_1g-reset-values/final.gds"

# Against the 2.1 layout as it went to silicon: only metal may change
[frozen]
start = "build/pmc_1g-spares/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
