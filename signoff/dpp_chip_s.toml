# Henfield-DPP S sign-off, the small-die derivative with 256x32 history SRAMs

include = ["signoff/dpp_chip_s.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip_s.macros.toml"]
design = "design_s.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip.shift.sdc"]

[files]
synth = "build/dpp_chip_s/synth/dpp_chip.synth.v"
def = "build/dpp_chip_s/finish/final.def"
gds = "build/dpp_chip_s/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false
