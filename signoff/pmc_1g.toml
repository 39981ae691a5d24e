# Power management controller, 1.0 GHz speed grade: the 1.1.1 function
# with clk at 1.0 ns (release 2.0)
include = ["signoff/pmc_1g.limits.toml", "signoff/pmc_1g.modes.toml"]
name = "pmc_1g"
design = "design.json"

[files]
synth = "build/pmc_1g/synth/pmc.v"
def = "build/pmc_1g/final.def"
gds = "build/pmc_1g/final.gds"
