# Power management controller, release 2.2: the function of release 2.1.1
# at 1.0 GHz, rebuilt from RTL with clock gating for power
include = ["signoff/pmc_lp.limits.toml", "signoff/pmc_lp.modes.toml"]
name = "pmc_lp"
design = "design.json"

[files]
synth = "build/pmc_lp/synth/pmc.v"
def = "build/pmc_lp/final.def"
gds = "build/pmc_lp/final.gds"
