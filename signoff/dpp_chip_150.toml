# Henfield-DPP chip sign-off, 150 MHz grade
#
# The grade is the same layout as the 120 MHz grade, judged against its own clocks. Its design
# file differs from design.json only in the clock periods and the constraint files.

include = ["signoff/dpp_chip_150.limits.toml", "signoff/dpp_chip.common.toml", "signoff/dpp_chip.macros.toml"]
design = "design_150.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_chip_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_chip_150.shift.sdc"]

[files]
synth = "build/synth/dpp_chip.synth.v"
def = "build/finish/final.def"
gds = "build/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false
