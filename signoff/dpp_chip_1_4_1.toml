# Henfield-DPP release 1.4.1: the status counters clear on read and REVISION reads 0x0001,
# changed in metal alone on release 1.4's spare cells

include = ["signoff/dpp_chip.limits.toml", "signoff/dpp_chip.common.toml"]
name = "dpp_chip_1_4_1"
# The patched copy of the sources and bench that make rev141-src writes
design = "build/rev141/src/design.json"

[files]
synth = "build/rev141/synth/dpp_chip.synth.v"
def = "build/rev141/finish/final.def"
gds = "build/rev141/gds/dpp_chip.gds"

# The chip holds over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false

# Release 1.4's routed layout is the start. The changed nets are routed on Metal1 to
# Metal3, but a net that is rerouted loses the wires it had on Metal4 and Metal5 too, so
# the masks from Metal1 to Metal5 change; the top layers and their vias stay.
[frozen]
start = "build/finish/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change of function made by rewiring spare and tie cells of release 1.4; no cell is added, removed, moved or resized"

# A metal change adds no cell
[[goal]]
figure = "cells_added"
max = 0.0

# nor removes one, since the base layers hold every cell
[[goal]]
figure = "cells_removed"
max = 0.0

# nor moves one
[[goal]]
figure = "cells_moved"
max = 0.0

# nor gives one another master, which would change its base layers
[[goal]]
figure = "cells_resized"
max = 0.0

# The change's own nets, the moved loads' nets, the spares' tie nets and the few neighbours
# that the router moves to make room (142 in the first trial); more would mean the change
# has spread beyond the register file
[[goal]]
figure = "nets_rerouted"
max = 200.0
