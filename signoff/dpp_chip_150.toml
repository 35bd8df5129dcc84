# Henfield-DPP chip sign-off, 150 MHz grade
#
# The grade shares the 120 MHz grade's sources and bench; its design file differs only in
# the clock periods. It is not laid out yet, so only the lock, design, bench, coverage and
# mutants checks are run on it (make signoff-150).

include = ["signoff/dpp_chip_150.limits.toml", "signoff/dpp_chip.common.toml"]
design = "design_150.json"
