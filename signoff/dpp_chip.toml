# Henfield-DPP chip sign-off

include = ["signoff/dpp_chip.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip.macros.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip.shift.sdc"]

[files]
synth = "build/synth/dpp_chip.synth.v"
def = "build/finish/final.def"
gds = "build/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false
