Run 22: the 150 MHz grade, RTL and layout trials
=================================================

Release 2.0 lays out one die for both grades against the 150 MHz constraints
(``constraints/dpp_chip_150.func.sdc``, ``clk_core`` at 6.667 ns) and signs it off at
120 and 150 MHz. This record covers the trials from release 1.5's RTL to the release's
RTL and layout, all at the pinned 8 layout threads unless named. Figures come from ``make
unit-slack`` (worst setup slack by unit at the slow corner, with the derate and the
margin), the flow's own reports, ``make check-power`` and ``make check-power-150``, and
sign-off where named.

Release 1.5's RTL at 150 MHz
----------------------------

Trial 22a lays out release 1.5's RTL against the new constraints. Its first synthesis
at 6.667 ns gave 22,950 standard cells without pads and 5,903 registers, with -1.33 ns
of estimated slack on the history SRAM read; release 2.0's RTL gives 23,374 cells and
6,175 registers. At placement, before any repair, five units miss (the base of the
specification's register path table):

===============================  ===========  ============  =============
Unit                             Placed (ns)  Global route  Sign-off, 150
===============================  ===========  ============  =============
History, read data to kept sum   -1.298       -0.531        fails
History SRAM read                -1.204       -1.100        -1.144
Refit divider                    -0.567       0.513         passes
Baseline                         -0.467       0.261         passes
Shaper poles                     -0.389       0.221         passes
Differentiator                   0.116        0.541         passes
===============================  ===========  ============  =============

Sign-off of the 150 MHz configuration on trial 22a's routed layout failed only its slack
check, with 247 of 12,453 endpoints, all of them history read paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1441 ns (at least 0), u_core.u_datapath.u_history.
   gen_channel[4].u_sram.u_macro/A_DOUT[12] to ...u_sram.read_data[12]$_DFF_PN0_/D;
   247 of 12453 endpoints miss, by 157.1 ns in all

The repairs alone close every other unit at 150 MHz, and the SRAM's 6.43 ns clock-to-output
(6.75 ns derated) cannot fit 6.667 ns at all.

RTL trials
----------

=====  ==========================================================  ===========  ============
Trial  Change                                                      Placed (ns)  Global route
=====  ==========================================================  ===========  ============
22a    Release 1.5's RTL                                           -1.298       -1.100
22b    Two-cycle history reads, the reader's register stage and     n/a          -0.348
       the trunk gate's registered enable
22c    22b with the pole, differentiator, baseline and divider     0.801        0.598
       changes
22e    22c without the differentiator's prefetch                   0.811        0.921
=====  ==========================================================  ===========  ============

In trial 22b the worst path is in the history reader's accumulation (three endpoints);
trial 22c adds the pole's one-hot prefetch select and carry-and-sign saturation, the
baseline's slope write-back from a register, the divider's magnitude and sign cycles, and
the differentiator's prefetch. In trial 22c every unit has 0.80 ns or more at placement.
The first pole change, which stored the decayed state a cycle after the update, was
replaced before any layout run by the one in the specification, because it seeded the
last pole at the eighth edge (design review, T1).

Sign-off of trial 22c's layout on both configurations (slack, clocks, electrical, power
and IR) passed: setup 0.385 ns at 150 MHz and 2.001 ns at 120 MHz, hold 0.073 ns, static
drop 0.27% at 150 MHz. Its power missed the plan's budget at both grades:

============================  ==============  =================  =================
Workload                      Release 1.5     Trial 22c, 120     Trial 22c, 150
============================  ==============  =================  =================
Full load                     25.883 mW       28.625 mW          35.626 mW
Two channels                  8.050 mW        8.903 mW, 31.1%    11.073 mW, 31.1%
Idle                          1.671 mW        1.791 mW, 6.3%     2.178 mW, 6.1%
============================  ==============  =================  =================

By group at 120 MHz, the full-load rise of 2.742 mW is 0.776 mW in the shaper's gated
clock trees, 0.550 mW in the baseline and its tree, 0.352 mW in the differentiator,
0.293 mW in repair cells and 0.286 mW in the history. The poles' flops lay 200 to 300 um
apart north to south (standard deviation of their places), against 60 to 150 um in
release 1.5, and the last pole reached down to a peak south of the event FIFO; each
pole's unit gate then drove its bank gates over a longer tree. The spare check also
failed: the register file's cells fell on two groups of quarters with its centre between
them, and the busiest quarters' dense clusters left 9 inverters and 4 OR2 gates within
150 um of that centre, against 10 and 5.

Power trials
------------

Each of these changes one thing against trial 22c, with cause and result:

=====  ==================================================  ======  ======  =====  ==============
Trial  Change                                              Full    Two ch  Idle   Setup (ns)
                                                           (mW)    (mW)    (mW)
=====  ==================================================  ======  ======  =====  ==============
22c    As above                                            28.625  8.903   1.791  0.304 flow
22d    Shaper, peak and event builder held to a region     n/a     n/a     n/a    -0.176 at
       east of the history SRAMs and north of the event                           global route
       FIFO
22e    Differentiator without its prefetch                 27.261  8.406   1.677  0.683 flow
22f    22c with a global placement density of 0.70         27.979  8.812   1.905  0.377 flow
22g    22e with the baseline's write-back register         27.580  8.648   1.848  0.650 flow
       removed (saturation from carry and sign kept)
=====  ==================================================  ======  ======  =====  ==============

Trial 22d kept the poles within 100 to 200 um, but the clock-tree stage left the sinks
from 2.37 to 4.50 ns (2.13 ns of skew) before the balance, whose five rounds strung
``sg13g2_buf_1`` chains, and global route ended with -0.176 ns of setup and -0.410 ns of
hold; it was stopped there. Trial 22f packed every unit tighter but not the poles, and
its trees cost more. Trial 22e takes out the differentiator's 29 prefetch flops, which
are clocked with every sample, and its placement came out with the poles 60 to 175 um
apart: the shaper's trees drew 1.785 mW against 2.470. Trial 22g saves another 0.324 mW
in the baseline, but its placement spread the poles again (shaper trees 2.178 mW, root
buffers 0.903 against 0.715 mW), so it draws more than 22e in all. At 150 MHz trial 22e
draws 33.919 mW at full load, 10.449 mW (30.8%) with two channels and 2.035 mW (6.0%)
idle, and trial 22g 34.314, 10.749 and 2.245 mW.

The placement decides the clock trees' share by several tenths of a milliwatt from one
netlist to the next, more than any register that the grade adds. Trial 22e is the
release: it keeps the plan's baseline change, which gives the baseline 1.15 ns at
placement, and its layout has the lowest power of the trials.

Recording build
---------------

Trial 22e's netlist and placement, with three of the 16 dense spare clusters at the
register file's centre (one cluster there left 9 inverters and 4 OR2 gates within
150 um), is the recording build of release 2.0, in the project's tree at the pinned 8
layout threads. Both configurations ran in full on its layout, side by side, with
``--record`` (37 minutes), and ``runs/signoff.csv`` holds both sets of figures. The
record check is not applicable in a recording run:

.. code-block:: text

   SIGNOFF PASS dpp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=38.246 period_ns=8.333 setup_slack_ns=2.5885 hold_slack_ns=0.055619
   SIGNOFF PASS dpp_chip_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=44.487 period_ns=6.667 setup_slack_ns=0.97249 hold_slack_ns=0.055619

Both runs caught 30 of 30 mutants and 20 of 20 control mutants (two set aside by the
command's rule) and measured 99.42% line and 97.33% branch coverage, at each grade's
periods, on the RTL frozen at commit ``513d0b4``. The own checks all passed on that
build: floorplan, pads, scan targets, scan shift,
power at both grades, gated flops (97.6%), history SRAM enables at both grades (7.53 to
7.96% at full load, none idle), TopMetal2 spacing, keep-out, output states, ADC capture,
the history and divider unit benches, clock report and cell report.
=============================================  ========================  ============================  ====================
Figure                                         Release 1.5 (run 20)      Release 2.0, 120 MHz          Release 2.0, 150 MHz
=============================================  ========================  ============================  ====================
Full-load standard-cell power                  25.883 mW                 27.227 mW                     33.876 mW
Two-channel standard-cell power                8.050 mW, 31.1%           8.389 mW, 30.8%               10.428 mW, 30.8%
Idle standard-cell power                       1.671 mW, 6.5%            1.666 mW, 6.1%                2.021 mW, 6.0%
Clock root buffers, each workload              0.773 mW                  0.704 mW                      0.880 mW
Clock trees below the root, full load          4.316 mW                  4.653 mW                      5.772 mW
Spare cells and ties, leakage                  0.077 uW                  0.080 uW                      0.080 uW
Sign-off power, all cells, SRAMs and pads      37.014 mW                 38.246 mW                     44.487 mW
``clk_core`` skew, slow / typ / fast           0.328 / 0.211 / 0.145 ns  0.272 / 0.164 / 0.117 ns      the same layout
``clk_adc`` skew, slow / typ / fast            0.183 / 0.112 / 0.085 ns  0.160 / 0.111 / 0.080 ns      the same layout
``clk_host`` skew, slow / typ / fast           0.082 / 0.049 / 0.034 ns  0.117 / 0.075 / 0.050 ns      the same layout
``clk_core`` insertion, slow                   4.847 ns                  4.910 ns                      the same layout
``clk_host`` insertion from its pad, slow      1.48 ns                   1.692 ns                      the same layout
Worst clock-gate enable slack, slow            1.005 ns                  2.976 ns                      1.310 ns
Setup slack, sign-off, functional / shift      0.418 ns / -              2.589 / 6.766 ns              0.972 / 5.100 ns
Hold slack, functional, slow / typ / fast      0.265 / 0.169 / 0.082 ns  0.258 / 0.166 / 0.090 ns      the same
Hold slack, shift, slow / typ / fast           0.263 / 0.162 / 0.082 ns  0.193 / 0.102 / 0.056 ns      the same
Hold cells at scan data pins                   386                       146 (160 with several kinds)  the same layout
Hold cells at flop D pins                      106                       74                            the same layout
Hold cells at SRAM data, address, enable pins  226                       232                           the same layout
Hold cells in all                              792                       467                           the same layout
Clock tree buffers and gates                   1,942                     1,974                         the same layout
Scan enable tree                               878 buffers, 5 deep       915 buffers, 4 deep           the same layout
Datapath reset tree                            860 buffers, 32 deep      831 buffers, 20 deep          the same layout
Scan flops from synthesis                      5,827                     6,084                         the same layout
Placed cells, of them from synthesis           30,882, 20,896            31,619, 21,761                the same layout
Spare gates / tie cells, clusters              596 / 184, 44 + 16        617 / 190, 47 + 16            the same layout
Static IR drop, VDD / VSS                      0.165 / 0.184%            0.169 / 0.195%                0.208 / 0.240%
Utilization without / with spares              52.73% / 52.98%           53.67% / 53.94%               the same layout
Flops behind clock gates                       97.5%                     97.6%                         the same netlist
History SRAM enables, full load / idle         7.53 to 7.96% / 0         7.53 to 7.96% / 0             7.53 to 7.96% / 0
Keep-out clearance, cells / wires              0.360 / 0.255 um          0.300 / 0.275 um              the same layout
=============================================  ========================  ============================  ====================

The power tables by group, for each workload at each grade, are
``runs/power/22_release_2_0_120.txt`` and ``runs/power/22_release_2_0_150.txt``; the
skews per clock and corner are the clock table of the floorplan document. The sign-off
power figure counts the SRAMs and pads as well, at the sign-off command's own corner.
Release 1.5's shift setup slack was not recorded.

Against release 1.5 at 120 MHz, the standard cells' full-load power rose by 1.344 mW:
0.514 mW in the baseline and its tree (the write-back register), 0.354 mW in the history and its tree
(the reader's stage and the two-cycle reads), 0.332 mW in repair cells and 0.150 mW in
the shaper and its trees. Idle power fell by 0.005 mW. Hold cells fell from 792 to 467,
because the trees' arrivals lie closer together at the fast corner (0.117 against
0.145 ns of ``clk_core`` skew), so fewer scan and SRAM hold paths miss the 0.1 ns margin.

Clean run (run 23)
------------------

Commit ``751b8e1`` was cloned into an empty folder with ``build/`` linked to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran at the pinned 8 layout threads
(54 minutes). It rebuilt the chip from the RTL to GDS and the hand-off views, proved the
final netlist equal to the RTL, ran both configurations side by side under the release
bars, and then the own checks. The final DEF, GDS and synthesized netlist are byte for
byte those of the recording build, and every figure above repeats.

==================================  ================================================
Step                                Result
==================================  ================================================
Sign-off, ``dpp_chip`` (120 MHz)    ``SIGNOFF PASS`` under the release bars, 30
                                    passed with the record, 4 not applicable
                                    (frozen, rebuilt, levels, faults)
Sign-off, ``dpp_chip_150``          ``SIGNOFF PASS`` under the release bars, 30
                                    passed with the record, 4 not applicable
Own checks                          All passed: floorplan, pads, scan targets, scan
                                    shift, power at both grades, gated flops, SRAM
                                    enables at both grades, TopMetal2 spacing,
                                    keep-out, output states, ADC capture, history
                                    and divider unit benches, clock report
``.ci/run`` with an empty HOME      15 of 15 steps passed on a clean clone of the
                                    commit (7 minutes 57 seconds, beside the run)
==================================  ================================================

``runs/signoff_excerpt.txt`` holds the console lines of both sign-off runs and of the own
checks. Not run: the kit's extra DRC rules on this GDS, which the configuration leaves
out as at every release.
