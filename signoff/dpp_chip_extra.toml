# Henfield-DPP chip with the kit's extra DRC rules

include = ["signoff/dpp_chip.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip.macros.toml"]
design = "design.json"

# Each part of the extra rules may take three hours on this die, so every time-out is doubled.
patience = 2

[files]
synth = "build/synth/dpp_chip.synth.v"
def = "build/finish/final.def"
gds = "build/gds/dpp_chip.gds"

[decks]
extra_rules = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip.shift.sdc"]
