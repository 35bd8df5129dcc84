# Henfield-DPP S with the kit's extra DRC rules

include = ["signoff/dpp_chip_s.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip_s.macros.toml"]
design = "design_s.json"

# Each part of the extra rules may take three hours on the first die, so every time-out is doubled.
patience = 2

[files]
synth = "build/dpp_chip_s/synth/dpp_chip.synth.v"
def = "build/dpp_chip_s/finish/final.def"
gds = "build/dpp_chip_s/gds/dpp_chip.gds"

[decks]
extra_rules = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip.shift.sdc"]
