# Power management controller, release 2.2: the function of release 2.1.1
# at 1.0 GHz, rebuilt from RTL with clock gating for power
include = ["signoff/pmc_lp.limits.toml", "signoff/pmc_lp.modes.toml"]
name = "pmc_lp"
design = "design.json"

# The build folder; a trial layout is judged with -D work=FOLDER
[vars]
work = "build/pmc_lp"

[files]
synth = "$work/synth/pmc.v"
def = "$work/final.def"
gds = "$work/final.gds"

# BIST start held before bist_mode (design review DR-36) and a whole run
# through its sessions followed by functional accesses (DR-35)
[[extra_bench]]
top = "pmc_cases_tb"
files = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_64x28.sv", "tb/pmc_cases_tb.sv"]
plusargs = ["+test=held_start", "+test=sessions"]
