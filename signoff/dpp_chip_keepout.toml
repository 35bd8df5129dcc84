# Henfield-DPP chip after the keep-out clearance ECO

include = ["signoff/dpp_chip.limits.toml", "signoff/dpp_chip.common.toml"]
design = "design.json"

[files]
synth = "build/synth/dpp_chip.synth.v"
def = "build/keepout/final.def"
gds = "build/keepout/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
# They run once on this layout under signoff/dpp_chip_keepout_extra.toml.
[decks]
extra_rules = false

# Release 1.0 database
# The ECO moves the cells that overlap the widened keep-out blockage and reroutes their nets,
# so placement and wiring may differ. Logic, connections, ports, pins and outline may not.
# The start is the DEF written with the final database, because the sign-off command's
# OpenROAD refuses the database file itself (schema revision 0.139 against its 0.129).
[frozen]
start = "build/finish/final.def"
keep = ["logic", "ports", "netlist", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_1_u_core_u_datapath_u_shaper_gen_pole_3__u_pole__0011_"]
reason = "clkbuf_leaf_1_u_core_u_datapath_u_shaper_gen_pole_3__u_pole__0011_ is a clock-tree leaf buffer that overlapped the widened blockage and moved 4.26 um to the row above; its sinks are unchanged"

# Keep-out clearance
# Only the five cells that overlap the widened blockage may move. Their 16 nets are rerouted,
# and the router may shift a few neighbouring wires as it fits them in.
[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 30
