Run 10: clean rebuild and release 1.0
=====================================

Commit ``23b0713`` was cloned into an empty folder, with ``build/`` linked to an empty
folder, and ``make signoff`` was run at the pinned 8 layout threads. It rebuilt the chip
from the RTL through synthesis, layout, stream-out and the hand-off views, proved the
final netlist equal to the RTL, and ran ``signoff`` and then the project's own checks.
``signoff run signoff/dpp_chip.toml --release`` then ran on the same build.

The final DEF and GDS of the clean rebuild are byte for byte those of run 09's layout
with the new Metal5 fill, built earlier in the working tree, so the layout rebuilds
from committed files at this thread count.

==================================  ================================================
Step                                Result
==================================  ================================================
``make signoff``: sign-off          ``SIGNOFF PASS``, 30 checks passed, 4 not
                                    applicable (frozen, rebuilt, levels, faults)
``make signoff``: own checks        All passed: floorplan, pads, scan targets, scan
                                    shift, power ratios, gated flops, history SRAM
                                    enables, TopMetal2 spacing, output states, clock
                                    report
``signoff ... --release``           ``SIGNOFF PASS`` under the release bars,
                                    30 checks passed, nothing open
==================================  ================================================

=======================================  ===============  ================
Figure                                   Run 06 layout    Run 10
=======================================  ===============  ================
Setup slack, func, slow (ns)             0.166            0.244
Hold slack, all modes and corners (ns)   0.084            0.090
Standard-cell area (um2)                 656,813          649,321
Placed cells                             32,014           31,556
Wire length (um)                         2,140,880        2,230,447
Full-load power, sign-off (mW)           38.24            37.59
Two-channel / full, standard cells       36.3%            33.9%
Idle / full, standard cells              11.6%            6.7%
Static drop, VDD / VSS                   0.173% / 0.201%  0.165% / 0.195%
Mutants caught, all / control            26/30, 15/20     28/30, 18/20
=======================================  ===============  ================

Wire length rose by 4%, because the gated trees now run out from the trunk to their
units. The worst setup path is now a history refit read, from an SRAM capture flop to
the reader's sum, launched behind the history gate and its capture gate (2.95 ns of
clock insertion at the slow corner) and captured behind the reader gate. The excerpt of
both runs is in ``signoff_excerpt.txt``. Both runs' record check passed against
``signoff.csv``, whose figures, written by a partial sign-off run of this layout before
the release, equal run 10's to the last digit.

Not run: the kit's extra DRC rules, which a release of over 10,000 cells leaves out.
