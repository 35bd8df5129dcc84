# Henfield-DPP S sign-off, 150 MHz grade
#
# The grade is the same layout as the derivative's 120 MHz grade, judged against its own clocks.

include = ["signoff/dpp_chip_s_150.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip_s.macros.toml"]
design = "design_s_150.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip_150.shift.sdc"]

[files]
synth = "build/dpp_chip_s/synth/dpp_chip.synth.v"
def = "build/dpp_chip_s/finish/final.def"
gds = "build/dpp_chip_s/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false
