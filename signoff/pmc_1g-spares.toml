# Release 2.1: the 2.0 layout with spare-cell clusters on free sites
include = ["signoff/pmc_1g.limits.toml", "signoff/pmc_1g.modes.toml"]
name = "pmc_1g-spares"
design = "design.json"

[files]
synth = "build/pmc_1g/synth/pmc.v"
def = "build/pmc_1g-spares/final.def"
gds = "build/pmc_1g-spares/final.gds"

# Against 2.0 routed and repaired, before its fill
[frozen]
start = "build/pmc_1g/unfilled.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "The spare cells and their tie cells (spare_*) are added on free sites by the ECO; their inputs are tied and their outputs open, so they carry no function and no clock."
