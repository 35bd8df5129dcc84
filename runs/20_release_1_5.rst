Run 20: release 1.5, release 1.4.1's function on new base layers
==================================================================

Release 1.5 builds the function of release 1.4.1 into the RTL, drops a read that meets a
link reset (design review, Release 1.4.1 change, R1), reads ``REVISION`` as 0x0100, and
lays the chip out again at 120 MHz with spare cells by release 1.4's plan. The bench,
model and cases run at both grades' clocks. This record covers the layout trials on the
new netlist and the recording build of the release in the project's tree, at the pinned
8 layout threads.

Trials
------

The netlist differs from release 1.4's by the register file's change and by synthesis
alone elsewhere (22,589 against 22,585 cells at sign-off). Release 1.4's floorplan,
placement settings and flow gave a layout that missed three release 1.4 targets
(trial 20a). The tree builder is the cause: bounded to 160 um between tree cells, it
strung single-fanout repeaters, 2,327 clock buffers up to 27 levels deep, and it warned
that it could not keep the bound; aiming at the libraries' 84 ps at the register clock
pins, it put ``sg13g2_inv_8`` on 390 leaves (226 in release 1.4). The clock trees below
the root took 0.95 mW more at full load than release 1.4's, the root tree's 128 buffers
(99 in release 1.4) raised idle power, and the skew at the fast corner (0.169 ns) drew
shift hold cells.

Each trial starts from trial 20a's placement; figures are from the flow's final report,
``make check-power`` and ``make cell-report``, and from sign-off where named.

=====  ==========================================  ========  ==============  ======  ======  =====  =====
Trial  Change                                      Tree      Setup (ns)      Full    Two ch  Idle   Hold
                                                   buffers                   (mW)    (mW)    (mW)   cells
=====  ==========================================  ========  ==============  ======  ======  =====  =====
20a    Release 1.4's settings                      2,327     0.345 sign-off  27.495  8.928   2.018  1,279
20b    No bound on the span between tree cells     1,854     -0.091 flow     26.450  8.358   1.852  879
       (2,000 um)
20c    20b with no span bound at all, and a        1,876     0.435 sign-off  25.867  8.036   1.659  807
       0.15 ns clock transition limit while the
       tree is built (leaves aim at 116 ps)
20d    20c with at most 16 dense spare clusters:   1,876     0.418 sign-off  25.883  8.050   1.671  792
       the release
=====  ==========================================  ========  ==============  ======  ======  =====  =====

The tree buffers are those that the builder made, 27, 16, 18 and 18 levels deep.

Trial 20b's setup miss is one path, a history SRAM read register whose output drives its
load unbuffered (1.087 ns from clock to output) into ``kept_sum``; the repairs of trial
20c buffered it. A trial with the builder's own leaf slew option at 150 ps built 1,666
clock buffers, but its layout was overwritten before it was measured and was not run
again; the transition limit that the flow now sets is the portable form, and the builder
holds it to 116 ps. In trial 20c the spare placement found 18 quarters busy enough for a
dense cluster, which made 632 spare gates, 2.04% of the 30,938 placed cells; the busiest
16 now take one, the plan's number (the floorplan document, Spare cells), and the spare
gates are 1.93% of the placed cells.

The hold cells of trial 20b are the repairs' count of inserted cells; the others are the
cell report's. The tree with the transition limit has more ``clk_core`` skew than release
1.4's at every corner (0.328 against 0.281 ns at the slow one, within the 0.40 ns
target), and an insertion delay 0.33 ns shorter.

Recording build
---------------

At the release's commit, ``make gds``, ``make checks equiv-final views``, ``make
cell-report`` and ``make picture``, then ``signoff run signoff/dpp_chip.toml`` gave
``SIGNOFF PASS`` (30 passed, among them lock, bench, equiv, drc, lvs, slack, power, ir
and record against release 1.4's rows; frozen, rebuilt, levels and faults not
applicable). Its final DEF is the same file as trial 20d's. Every own check passed:
floorplan (28 items), pads, scan targets (8 chains of 737 to 740 flops), scan shift
(6,201 bits), power, gating, history SRAM enables, TopMetal2 spacing, keep-out, output
states, ADC capture, the clock report and equivalence of the final netlist with the RTL.
The bench of release 1.5 then joined the branch; its stimulus at 8.333 ns is that of the
earlier bench to the picosecond, and ``make check-power``, ``check-history-enable`` and
``check-output-states`` gave the same figures with it. ``signoff run
signoff/dpp_chip.toml --record`` on the same build, with the release's bench, gave
``SIGNOFF PASS`` (29 passed; record not compared, since the run wrote
``runs/signoff.csv``) with the same slack and power figures.

Before and after
----------------

Release 1.4 figures are from run 18. Skew is the spread of clock arrivals over every
register and SRAM clock pin (``make clock-report``, ``doc/clock_table.rst``); power is
``make check-power`` over the same windows (``runs/power/18_release_1_4.txt`` and
``runs/power/20_release_1_5.txt``); cells are ``make cell-report``
(``doc/cell_table.rst``); slack and IR drop are sign-off's.

=============================================  ========================  ========================  ===================
Figure                                         Release 1.4 (run 18)      Release 1.5 (run 20)      Release 1.4 target
=============================================  ========================  ========================  ===================
Full-load standard-cell power                  26.546 mW                 25.883 mW                 26.713 mW
Two-channel standard-cell power                8.494 mW, 32.0%           8.050 mW, 31.1%           33.0%
Idle standard-cell power                       1.967 mW, 7.4%            1.671 mW, 6.5%            1.968 mW
Clock root buffers, each workload              1.009 mW                  0.773 mW                  -
Clock trees below the root, full load          4.544 mW                  4.316 mW                  -
Spare cells and ties, leakage                  0.079 uW                  0.077 uW                  -
Sign-off power, all cells, SRAMs and pads      37.651 mW                 37.014 mW                 -
``clk_core`` skew, slow / typical / fast       0.281 / 0.149 / 0.104 ns  0.328 / 0.211 / 0.145 ns  0.40 ns, slow
``clk_adc`` skew, slow / typical / fast        0.132 / 0.063 / 0.044 ns  0.183 / 0.112 / 0.085 ns  0.211 ns, slow
``clk_host`` skew, slow / typical / fast       0.125 / 0.084 / 0.071 ns  0.082 / 0.049 / 0.034 ns  0.165 ns, slow
``clk_core`` insertion, slow                   5.173 ns                  4.847 ns                  -
``clk_host`` insertion from its pad, slow      1.96 ns                   1.48 ns                   3.5 ns
Setup slack, sign-off, slow, functional        0.416 ns                  0.418 ns                  0.244 ns
Hold slack, functional, slow / typ / fast      0.226 / 0.166 / 0.073 ns  0.265 / 0.169 / 0.082 ns  0 ns
Hold slack, shift, slow / typ / fast           0.185 / 0.098 / 0.047 ns  0.263 / 0.162 / 0.082 ns  0 ns
Hold cells at scan data pins                   368                       386                       -
Hold cells at flop D pins                      142                       106                       -
Hold cells at SRAM data, address, enable pins  228                       226                       -
Hold cells at several kinds of pin             67                        74                        -
Hold cells in all                              805                       792                       1,240
Clock tree buffers and gates                   2,215                     1,942                     -
Scan enable tree                               876 buffers               878 buffers, 5 deep       -
Datapath reset tree                            874 buffers, 31 deep      860 buffers, 32 deep      -
Spare gates / spare tie cells                  610 / 188                 596 / 184                 1% to 2%
Spare clusters, base / dense                   46 / 16                   44 / 16                   -
Placed cells                                   31,295                    30,882                    -
Static IR drop, VDD / VSS                      0.174 / 0.191%            0.165 / 0.184%            1.6%
Utilization without / with spares              52.96% / 53.23%           52.73% / 52.98%           53%, at most 53.5%
Flops behind clock gates                       97.5%                     97.5%                     85%
History SRAM enables, full load / idle         7.53 to 7.96% / 0         7.53 to 7.96% / 0         under 10% / 0
Keep-out clearance, cells / wires              0.360 / 0.275 um          0.360 / 0.255 um          clear
=============================================  ========================  ========================  ===================

Every target of the specification's Release 1.4 targets holds at 120 MHz, and idle
power, 1.671 mW, now also meets release 1.3's target of 1.925 mW. The power falls in the
clock trees: the free-running root holds 77 buffers (99), the history unit's trees take
0.770 mW at full load (1.310), and the shaper's 1.694 mW (1.565) is the one tree that
rose. The spares' reach of the register file holds: within 150 um of its centre stand 14
inverters, 10 NOR2, 2 NOR3, 7 NAND4 or AND4, 6 OR2, 6 MUX2, 3 AND2, 5 A21OI and 3
buffers, against the 40 gates that release 1.4.1's change needed. 99.9% of the logic
cells lie within 150.4 um of a cluster, and the farthest, a rebuffer, 337.6 um.

Function
--------

The register file's change and its cases are in the interface document (Registers) and
the design review (Release 1.4.1 change, R1 and R5). The bench's runs at both periods, on
the RTL of this release:

=====================================  ===================  ===================
Figure                                 8.333 ns             6.667 ns
=====================================  ===================  ===================
Runs passed, sign-off bench            12 of 12             12 of 12
Runs passed, four-state simulator      12 of 12             12 of 12
Mutants caught, all / control          28 of 30 / 19 of 20  28 of 30 / 20 of 20
Coverage, lines / branches             98.99% / 98.03%      98.99% / 98.03%
=====================================  ===================  ===================

The 8.333 ns mutant and coverage figures are the recording build's ``--record`` run, with
the release's bench; the 6.667 ns ones are ``make signoff-150``. The two survivors are
registers without a reset that are always written before use; two control mutants were
set aside by the sign-off command's own rule. ``counter_missing`` toggles channel
enables at twelve phases against their slot, which catches the ADC capture's
``pin_kept`` stuck at 1 (design review, P5) that survived up to release 1.4.1. On
release 1.4.1's ``dpp_regs`` the bench fails three runs at both periods: ``registers``
with ``counter_traffic`` (3 errors, ``REVISION`` reads 0x0001), ``resets`` with
``counter_resets`` (6, the same), and ``refit`` with ``counter_queue`` (4: ``FRAME_ERR_B``
reads 0 for 3 and ``CMD_ERR`` 0 for 1).

Clean rebuild (run 21)
----------------------

From a clean clone of commit ``db4464a`` in the project's tree, with ``build/`` a link to
an empty folder, at the pinned 8 layout threads, ``make signoff`` rebuilt the chip from
synthesis to GDS, proved the final netlist equal to the RTL, gave ``SIGNOFF PASS`` on
``signoff/dpp_chip.toml`` (30 passed, the record among them; frozen, rebuilt, levels and
faults not applicable) and passed every own check; ``signoff run signoff/dpp_chip.toml
--release`` on that build then gave ``SIGNOFF PASS`` under the release bars (30 passed,
the same checks not applicable). The final DEF is the recording
build's file, and the sign-off figures (setup 0.418 ns, hold 0.082 ns, power 37.014 mW,
30,882 placed cells, 28 of 30 and 20 of 20 mutants) and the power table are the same to
the last digit. The rebuild, the two sign-off runs and the own checks took 68 minutes in all;
``runs/signoff_excerpt.txt`` holds their verdicts. CI (``.ci/run``) passed its 13 steps
with an empty ``HOME`` on a clean clone of ``db4464a`` in 5 minutes 49 seconds.

