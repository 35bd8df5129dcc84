Run 14: release 1.2
===================

Release 1.2 is commit ``c600979``. It builds the keep-out's blockage in the floorplan,
builds the scan enable and reset trees once after placement, builds the clock tree
without skew on the data paths and balances it (run 13, trial 13o), routes the clock on
Metal4 and Metal5, and repairs hold only below the margin (run 12).

The first clean rebuild, of commit ``e6bc945``, ended with ``SIGNOFF FAIL`` on the
``record`` check alone, because the layout's figures had moved from those of release 1.1
in ``runs/signoff.csv``::

    fail setup_slack_ns: 0.45124, recorded as 0.24407 (within 0.167)
    fail wire_length_um: 2.125e+06, recorded as 2.2304e+06 (within 4.46e+04)

Every other check passed, and so did every own check. A recording run of the groups that
give the figures wrote them to ``runs/signoff.csv``, which commit ``95b2736`` holds, and
the release was built again from a clean checkout of ``c600979``, which only adds to
that the scan enable and reset tree table of ``make cell-report``. The layout is the same
to the last digit in both builds, because the layout stages run on the pinned 8
threads.

From a clean checkout of ``c600979`` with an empty ``build/``, ``make signoff`` rebuilt
the chip, proved the final netlist equal to the RTL, gave ``SIGNOFF PASS`` on
``signoff/dpp_chip.toml`` (30 checks) and passed every own check.
``signoff run signoff/dpp_chip.toml --release`` on the same build gave ``SIGNOFF PASS`` under the release bars, with nothing open. The
console output of both is excerpted in ``runs/signoff_excerpt.txt``.

Before and after
----------------

Release 1.1 figures are from run 11, release 1.2 figures from this run. Skew is the
spread of the clock arrivals over every register and SRAM clock pin (``make
clock-report``), and power is ``make check-power`` over the same windows.

=============================================  ========================  ========================
Figure                                         Release 1.1 (run 11)      Release 1.2 (run 14)
=============================================  ========================  ========================
``clk_core`` skew, slow / typical / fast       0.782 / 0.472 / 0.322 ns  0.323 / 0.213 / 0.161 ns
``clk_adc`` skew, slow / typical / fast        0.337 / 0.207 / 0.135 ns  0.211 / 0.134 / 0.082 ns
``clk_host`` skew, slow / typical / fast       0.204 / 0.150 / 0.120 ns  0.165 / 0.105 / 0.073 ns
``clk_core`` insertion, slow                   4.304 to 5.087 ns         5.103 to 5.426 ns
``clk_host`` insertion from its pad, slow      2.10 ns                   1.72 ns
Worst gate enable setup, slow                  0.969 ns                  0.712 ns
Setup slack, sign-off, slow                    0.244 ns                  0.451 ns
Hold slack, sign-off, worst of both modes      0.090 ns                  0.074 ns
Hold cells at scan data pins                   1,621                     418
Hold cells at flop D pins                      569                       224
Hold cells at SRAM data and address pins       170                       137
Hold cells at several kinds and others         121                       76
Hold cells, all                                2,481                     855
Rebuffers                                      4,471                     2,699
Scan enable and reset tree buffers             -                         1,714
Scan enable tree: buffers, deepest, mean       1,112, 26, 15.97          871, 4, 4.00
Datapath reset tree: buffers, deepest, mean    839, 22, 12.77            812, 28, 11.94
Clock tree buffers and gates                   1,658                     2,106
Placed cells                                   31,556                    30,349
Standard-cell area                             649,321 um2               643,987 um2
Full-load standard-cell power                  26.504 mW                 26.713 mW
Two-channel standard-cell power                9.007 mW, 34.0%           9.336 mW, 34.9%
Idle standard-cell power                       1.789 mW, 6.7%            1.925 mW, 7.2%
Sign-off power, all cells, SRAMs and pads      37.648 mW                 37.853 mW
Static IR drop at full load, VDD / VSS         0.166 / 0.195%            0.166 / 0.200%
Utilization, core less keep-out                53.1%                     52.9%
Wire length                                    2.230 m                   2.125 m
=============================================  ========================  ========================

Power by group, from ``runs/power/14_release_1_2.txt`` against ``runs/power/11_keepout.txt``:

=====================================  ================  ================
Group (full load / two-channel, mW)    Release 1.1       Release 1.2
=====================================  ================  ================
Clock root buffers                     0.805 / 0.805     1.008 / 1.008
Clock root flops                       0.411 / 0.442     0.412 / 0.444
History unit's clock tree              0.698 / 0.307     1.374 / 0.644
Shaper's clock tree                    1.987 / 0.617     1.834 / 0.581
Other clock trees                      1.890 / 0.866     1.812 / 0.820
Repair cells                           2.195 / 0.727     1.791 / 0.579
=====================================  ================  ================

What is met and what is not
---------------------------

Against the specification's Release 1.2 targets, the ``clk_core`` skew (0.323 ns against
0.40), the ``clk_adc`` and ``clk_host`` skews and insertion, the hold cells (855 against
1,240), hold slack in both modes and setup slack (0.451 ns against 0.244) are met, and
the keep-out is clear from the floorplan on (``make check-keepout``: no cell shape within
0.36 um, no wire below Metal5 within 0.255 um). The three power targets are missed:
26.713 mW against 26.50, 34.9% against 33.0% and 7.2% against 6.7%. Run 13 gives the
trials and the cause. The specification's own limits of 35% and 15% are met.

The SRAM clock pins are in the skew figure; no SRAM clock offset is used. The design
review of the clock plan (Release 1.2 clock plan) ran on trial 13j's layout; its
findings on hold at the SRAM pins hold here too, with sign-off hold at 0.085 ns at the
fast corner in the functional mode and 0.074 ns in shift.

The kit's extra DRC rules ran once on the release GDS, with the command of ``make
extra-drc`` (``signoff/dpp_chip_extra.toml``, ``--only drc -j 4``): all six parts finished
with no marker, the longest (the first part, 179 rules) in 109 minutes, and the check
passed in 6,742 s.

``make picture`` stopped at ``c600979``, because the picture script took the new buffers
of the fanout trees and of the clock balance for cells of no unit (1,766, 5.8%). The
script was mended in ``0a35f27``, which draws the picture of this run's DEF; no other
file of the layout or sign-off changed.
