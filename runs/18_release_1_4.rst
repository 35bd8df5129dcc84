Run 18: release 1.4, spare cells in the base layers
===================================================

Release 1.4 keeps release 1.3's RTL, floorplan, pad ring, macros, grid, keep-out and
clock trees, and adds 610 spare gates with 188 tie cells in 62 clusters, inserted at the
end of the global-route stage (the floorplan document, Spare cells; run 17, trial 17h).
The ECO stage now balances the clocks before it repairs shift hold (run 17).

This run is the recording build of the release in the project's tree, at the pinned 8
layout threads: ``make gds`` and the own checks, then ``signoff run
signoff/dpp_chip.toml --record``, which gave ``SIGNOFF PASS`` (29 checks passed, among
them lock, drc, lvs, slack, power and ir; frozen, rebuilt, levels and faults not
applicable, and record not compared because it wrote ``runs/signoff.csv``). Every own
check passed: equivalence of the final netlist with the RTL, scan targets (8 chains of
737 to 740 flops), scan shift (6,201 bits), cell report with its spare checks, gating,
history SRAM enables, output states, ADC capture, floorplan, pads, TopMetal2 spacing and
keep-out. The clean rebuild from an empty ``build/`` and the release run are those of
run 19, whose ``make signoff`` builds and signs off release 1.4 before release 1.4.1.

Before and after
----------------

Release 1.3 figures are from run 16. Skew is the spread of clock arrivals over every
register and SRAM clock pin (``make clock-report``, ``doc/clock_table.rst``); power is
``make check-power`` over the same windows (``runs/power/16_release_1_3.txt`` and
``runs/power/18_release_1_4.txt``); cells are ``make cell-report``
(``doc/cell_table.rst``).

=============================================  ========================  ========================  ===================
Figure                                         Release 1.3 (run 16)      Release 1.4 (run 18)      Release 1.4 target
=============================================  ========================  ========================  ===================
Full-load standard-cell power                  26.555 mW                 26.546 mW                 26.713 mW
Two-channel standard-cell power                8.495 mW, 32.0%           8.494 mW, 32.0%           33.0%
Idle standard-cell power                       1.968 mW, 7.4%            1.967 mW, 7.4%            1.968 mW
Clock root buffers, each workload              1.011 mW                  1.009 mW                  -
Clock trees below the root, full load          4.536 mW                  4.544 mW                  -
Spare cells and ties, leakage                  -                         0.079 uW                  -
Sign-off power, all cells, SRAMs and pads      37.661 mW                 37.651 mW                 -
``clk_core`` skew, slow / typical / fast       0.270 / 0.152 / 0.109 ns  0.281 / 0.149 / 0.104 ns  0.40 ns, slow
``clk_adc`` skew, slow / typical / fast        0.131 / 0.065 / 0.045 ns  0.132 / 0.063 / 0.044 ns  0.211 ns, slow
``clk_host`` skew, slow / typical / fast       0.114 / 0.077 / 0.067 ns  0.125 / 0.084 / 0.071 ns  0.165 ns, slow
``clk_host`` insertion from its pad, slow      1.95 ns                   1.96 ns                   3.5 ns
Setup slack, sign-off, slow, functional        0.408 ns                  0.416 ns                  0.244 ns
Hold slack, functional, slow / typ / fast      0.210 / 0.167 / 0.084 ns  0.226 / 0.166 / 0.073 ns  0 ns
Hold slack, shift, slow / typ / fast           0.134 / 0.068 / 0.028 ns  0.185 / 0.098 / 0.047 ns  0 ns
Hold cells at scan data pins                   366                       368                       -
Hold cells at flop D pins                      137                       142                       -
Hold cells at SRAM data and address pins       228                       228                       -
Hold cells at several kinds of pin             66                        67                        -
Hold cells in all                              797                       805                       1,240
Clock tree buffers and gates                   2,218                     2,215                     -
Scan enable tree                               876 buffers, 4 deep       876 buffers, 4 deep       -
Datapath reset tree                            873 buffers, 31 deep      874 buffers, 31 deep      -
Spare gates / spare tie cells                  none                      610 / 188                 1% to 2%
Placed cells                                   30,489                    31,295                    -
Static IR drop, VDD / VSS                      0.174 / 0.190%            0.174 / 0.191%            1.6%
Utilization without / with spares              53.0%                     52.96% / 53.23%           53%, at most 53.5%
Flops behind clock gates                       97.5%                     97.5%                     85%
History SRAM enables, full load / idle         7.53 to 7.96% / 0         7.53 to 7.96% / 0         under 10% / 0
Keep-out clearance, cells / wires              0.360 / 0.275 um          0.360 / 0.275 um          clear
=============================================  ========================  ========================  ===================

Every target of the specification's Release 1.4 targets is met. The idle figure stays
within release 1.3's 1.968 mW, and the release 1.3 target of 1.925 mW stays listed as
missed (release history, Release 1.3). Shift hold at the fast corner is back from 0.028 to
0.047 ns with the ECO stage's new order, against 0.049 ns for the same order on release
1.3's layout (run 17). The trees and the global-route stage's repair are release 1.3's,
so the reset trees, the SRAM hold cells and the clock tree power are too; the small
differences come from the detailed route and the ECO stage, which see the spares.

Spare cells
-----------

======  ==================  ===============  ================  ====
Kind    Master              Base (46 x 7)    Dense (16 x 18)   All
======  ==================  ===============  ================  ====
INV     ``sg13g2_inv_1``    46               64                110
NAND2   ``sg13g2_nand2_1``  46               0                 46
NAND4   ``sg13g2_nand4_1``  0                32                32
NOR2    ``sg13g2_nor2_1``   46               48                94
NOR3    ``sg13g2_nor3_1``   0                16                16
AND2    ``sg13g2_and2_1``   0                16                16
AND4    ``sg13g2_and4_1``   0                16                16
OR2     ``sg13g2_or2_1``    0                32                32
A21OI   ``sg13g2_a21oi_1``  46               16                62
O21AI   ``sg13g2_o21ai_1``  46               0                 46
XOR2    ``sg13g2_xor2_1``   46               0                 46
MUX2    ``sg13g2_mux2_1``   46               32                78
BUF     ``sg13g2_buf_2``    0                16                16
All                         322              288               610
======  ==================  ===============  ================  ====

The 188 tie cells (``sg13g2_tielo``) drive at most eight spare inputs each. 99.9% of the
logic cells lie within 148.4 um of a cluster, and the farthest, a buffer of the layout
tool's repair, 256.2 um. Within 150 um of the register file's centre stand 10
inverters, 7 NOR2, 2 NOR3, 7 NAND4 or AND4, 6 OR2, 7 MUX2, 3 AND2, 4 A21OI and 3 buffers.
The spares add 7,348 um2 of cells, 0.27 points of utilization.
