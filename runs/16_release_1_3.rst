Run 16: release 1.3
===================

Release 1.3 is commit ``0828128``. It keeps disabled channels' samples out of the ADC
capture registers and the input FIFO, gates the sequencer's free-running registers and
its read-and-drop path, and balances each clock once more in the ECO stage on the
extracted routed tree (run 15, trial 15q). The floorplan, pad ring, macros, grid and
keep-out are release 1.2's.

The first clean rebuild, of commit ``91887ee``, ended with ``SIGNOFF FAIL`` on the
``record`` check alone, because one figure had moved from release 1.2's in
``runs/signoff.csv``::

    fail excepted_endpoints: 368, recorded as 348 (within 0.02)

Every other check passed (28; that build ran outside the project's tree, so the lock
check had nothing to compare and stood as not applicable), and so did every own check,
run after it by ``make checks`` on the same build. A recording run of the groups that give the figures wrote
them to ``runs/signoff.csv``, which commit ``0828128`` holds together with a change of
two RTL comments and the ADC capture test in CI. The release was then built again from a
clean checkout of ``0828128``. Its layout is the same as the first build's, and as trial
15q's, to the last digit, because the layout stages run on the pinned 8 threads. A build
of ``0828128`` in a folder outside the project's tree also passed, but there the lock
check found no locked files to compare and stood as not applicable, so the release was
built once more in the project's tree, where the figures below come from.

From a clean checkout of ``0828128`` with an empty ``build/``, ``make signoff`` rebuilt
the chip, proved the final netlist equal to the RTL, gave ``SIGNOFF PASS`` on
``signoff/dpp_chip.toml`` (30 checks passed, the lock check among them, and 4 not
applicable) and passed every own check.
``signoff run signoff/dpp_chip.toml --release`` on the same build gave ``SIGNOFF PASS``
under the release bars, with nothing open. The console output of both is excerpted in
``runs/signoff_excerpt.txt``.

Before and after
----------------

Release 1.2 figures are from run 14, release 1.3 figures from this run. Skew is the
spread of the clock arrivals over every register and SRAM clock pin (``make
clock-report``), and power is ``make check-power`` over the same windows
(``runs/power/14_release_1_2.txt`` and ``runs/power/16_release_1_3.txt``).

=============================================  ========================  ========================
Figure                                         Release 1.2 (run 14)      Release 1.3 (run 16)
=============================================  ========================  ========================
Full-load standard-cell power                  26.713 mW                 26.555 mW
Two-channel standard-cell power                9.336 mW, 34.9%           8.495 mW, 32.0%
Idle standard-cell power                       1.925 mW, 7.2%            1.968 mW, 7.4%
Sign-off power, all cells, SRAMs and pads      37.853 mW                 37.661 mW
``clk_core`` skew, slow / typical / fast       0.323 / 0.213 / 0.161 ns  0.270 / 0.152 / 0.109 ns
``clk_adc`` skew, slow / typical / fast        0.211 / 0.134 / 0.082 ns  0.131 / 0.065 / 0.045 ns
``clk_host`` skew, slow / typical / fast       0.165 / 0.105 / 0.073 ns  0.114 / 0.077 / 0.067 ns
``clk_core`` insertion, slow                   5.103 to 5.426 ns         4.895 to 5.164 ns
``clk_host`` insertion from its pad, slow      1.72 ns                   1.95 ns
Worst gate enable setup, slow                  0.712 ns                  1.207 ns
Setup slack, sign-off, slow                    0.451 ns                  0.408 ns
Hold slack, sign-off, functional / shift       0.085 / 0.074 ns          0.084 / 0.028 ns
Hold cells at scan data pins                   418                       366
Hold cells at flop D pins                      224                       137
Hold cells at SRAM data and address pins       137                       228
Hold cells at several kinds and others         76                        66
Hold cells, all                                855                       797
Rebuffers                                      2,699                     2,553
Scan enable and reset tree buffers             1,714                     1,723
Datapath reset tree: buffers, deepest          812, 28                   873, 31
Clock tree buffers and gates                   2,106                     2,218
Free-running core clock root                   97 buffers, 40 gates,     99 buffers, 42 gates,
                                               69 flops                  59 flops
Placed cells                                   30,349                    30,489
Standard-cell area                             643,987 um2               644,838 um2
Static IR drop at full load, VDD / VSS         0.166 / 0.200%            0.174 / 0.190%
Utilization, core less keep-out                52.9%                     53.0%
Wire length                                    2.125 m                   2.138 m
=============================================  ========================  ========================

Power by group, full load / two channels / idle in mW, from the two power tables:

=====================================  =====================  =====================
Group                                  Release 1.2            Release 1.3
=====================================  =====================  =====================
ADC capture                            0.482 / 0.408 / 0.038  0.548 / 0.330 / 0.041
ADC capture's clock tree               0.092 / 0.092 / 0      0.097 / 0.060 / 0
Input FIFO                             0.505 / 0.368 / 0.043  0.536 / 0.258 / 0.057
Input FIFO's clock tree                0.055 / 0.055 / 0      0.038 / 0.017 / 0
Sequencer                              0.732 / 0.406 / 0      0.825 / 0.340 / 0
Sequencer's clock tree                 0.103 / 0.069 / 0      0.112 / 0.036 / 0
Clock root buffers                     1.008 / 1.008 / 1.008  1.011 / 1.011 / 1.011
Clock root flops                       0.412 / 0.438 / 0.381  0.298 / 0.322 / 0.330
Clock root gates                       0.146 / 0.132 / 0.074  0.154 / 0.132 / 0.078
Other clock trees (ADC and host)       0.164 / 0.164 / 0.164  0.236 / 0.236 / 0.236
History unit's clock tree              1.374 / 0.644 / 0      1.307 / 0.618 / 0
Shaper's clock tree                    1.834 / 0.581 / 0      1.563 / 0.487 / 0
Repair cells                           1.791 / 0.579 / 0.038  1.826 / 0.488 / 0.025
Standard cells                         26.713 / 9.336 /       26.555 / 8.495 /
                                       1.925                  1.968
=====================================  =====================  =====================

What is met and what is not
---------------------------

Against the specification's Release 1.3 targets, two-channel power (32.0% against 33.0%)
and full-load power (26.555 mW against 26.713 mW) are met, and so are the ``clk_core``
skew (0.270 ns against 0.40 ns, with the SRAM clock pins inside the figure), the
``clk_adc`` and ``clk_host`` skews (0.131 and 0.114 ns against 0.211 and 0.165 ns), the
``clk_host`` insertion (1.95 ns against 3.5 ns), the hold cells (797 against 1,240),
hold slack in both modes at the slow and fast corners, setup slack (0.408 ns against
0.244 ns), and the keep-out, clear from the floorplan on (``make check-keepout``: no
cell shape within 0.360 um, no wire below Metal5 within 0.275 um). Idle power is missed:
1.968 mW against 1.925 mW. Run 15 gives the three attempts and the cause. The
specification's own limits are met: 35% and 15% of full load, 97.5% of flops behind
clock gates, history SRAM enables in 7.5 to 8.0% of full-load cycles and none idle, and
static IR drop under 1.6%.

Sign-off hold in shift falls from 0.074 to 0.028 ns at the fast corner, still at or above
the target of 0 ns. The ECO stage repairs shift hold before its clock balance, and no
shift repair follows the balance's buffers; that order is the likely cause, but no trial
has tested it. Hold cells at SRAM inputs rise from 137 to 228 while those at scan data
and flop D pins fall; that shift has not been traced.

The kit's extra DRC rules ran once on the release GDS, with the command of ``make
extra-drc`` (``signoff/dpp_chip_extra.toml``, ``--only drc -j 4``), on a build of
``0828128`` whose GDS is byte for byte the release run's: the check passed in 6,908 s,
with no marker outside the kit's black boxes; the longest part (the first, the maximum
rule set) took 6,694 s.
