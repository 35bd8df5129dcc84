Run 27: release 2.2, layouts and recording builds of both parts
===============================================================

Release 2.2 mends five faults of release 2.1 in both parts (design review, Release 2.2
change, and S1 to S3) in one new layout of each. This run records the RTL, bench and flow
changes, the two layouts, their recording builds at both grades, the reset path check and
the timing-annotated simulation on them, and power in the three workloads. Everything ran
on 2026-12-27 and 2026-12-28 in the project's tree, from commit ``79b5f6a`` to the release
commit ``fa1fce8``, with 8 layout threads. The clean release run, run 28, is recorded at
the end.

Changes
-------

* The locked limits were taken again: the planned size is 32,000 placed cells, so
  synthesis may give at most 48,000 (23,631 on ``dpp_chip``, 23,576 on the derivative).
* RTL: the peak capture's armed bit (``dpp_peak``), ``REVISION`` 0x0200, each domain reset
  synchronizer taking its pulse as data (``dpp_reset_sync``, ``dpp_core``), the datapath
  reset pulse masking the event FIFO's event valid and the frame error and missing pair
  counts, with the assertions ``datapath_reset_mask`` and ``datapath_reset_hold`` (one for
  each of the 30 edges; the sign-off's Verilator build refuses ``[*30]``), and the history
  SRAMs' capture checks on a free-running ``check_clk``. A first version placed those
  checks in ``dpp_history`` with a hierarchical reference, which Verilator did not resolve.
* Bench and model: the rule of the interface document in the model, the regenerated cases,
  the link monitor's pin-timing and link-reset checks, the ``peak``, ``link_reset`` and
  ``refit_reset`` cases, and ``+then=`` with a list, since the sign-off allows 12 bench
  runs and the three new ones had made 15. The backpressure case's stall was lengthened
  (2,000 samples), because at one event per pulse its old stall made 99 events, too few to
  fill the event FIFO.
* Full load: at one event per pulse the old steps every 42 samples filled 36% of the link
  at 120 MHz against the goal of 90%. A first change, a step every 13 samples, ran 6% over
  the link's rate and gave Henfield-DPP S 27.466 mW at full load, over its 27.227 mW
  ceiling; a step every 16 samples on average (8 at least, 190 to 260 counts, so that the
  ADC range holds them between resets) gives 1,844 events against about 1,870 that the
  link drains in the window at 120 MHz, and the bench measures 100% link use at both
  grades.
* Constraints and checks: the crossing of the domain reset pulses is a synchronizer, the
  reset path check reads ``constraints/reset_paths.toml``, the timed simulation counts the
  front-end and link reset synchronizers' first stage as a synchronizer's, and the cell
  breakdown accepts a tie named after a rebuffer that a later repair removed.
* Floorplan: on Henfield-DPP S the event FIFO pair lies 6.24 um east of the history block.
  On release 2.2's first derivative layout global route left 1,525 gcell edges over their
  adjusted capacity by 4,030 tracks, 178 of them with more wires than free tracks, all at
  the corner between the block's south row and the pair (tightest near (1197.0, 1310.4)
  um); detailed routing ran 13 minutes, gave up with one short at (1242.26, 1267.58) um,
  and left 134 antenna violations for want of its closing repair. The 40 um band there was
  the only way from the block's east side to the south and west. The floorplan stage now
  opens the band to a pin channel, 70 um, wherever the pair comes within one of the block:
  1,129 edges over by 2,859 tracks, all with free tracks, 4 without after the repairs, and
  a clean detailed route.

Layouts
-------

================================  =========================  =========================
Figure                            ``dpp_chip``               Henfield-DPP S
================================  =========================  =========================
Synthesized cells                 23,631                     23,576
Placed cells; cell area           32,388; 677,675 um2        31,953; 673,346 um2
Global route before repairs       2,160 edges by 5,485       1,129 edges by 2,859
                                  tracks, all free           tracks, all free
Router and antenna violations     0 and 0                    0 and 0
Hold delay cells; spare gates     872; 638 (1.97%)           588; 589 (1.84%)
Utilization with spares           54.14%                     52.40%
Core / ADC / host skew, slow      0.276 / 0.157 / 0.130 ns   0.264 / 0.140 / 0.125 ns
Host insertion from its pad       2.014 ns                   1.440 ns
Keep-out clearance                0.275 um                   0.360 um
================================  =========================  =========================

Recording builds
----------------

``make signoff-release SIGNOFF_FLAGS=--record`` for each part, one part's two grades side
by side. ``signoff/dpp_chip_150.toml``, ``dpp_chip_s.toml`` and ``dpp_chip_s_150.toml``
gave ``SIGNOFF PASS``, 29 checks passed each, the record being written. The first
``signoff/dpp_chip.toml`` run was ended by the kernel (exit 137) in its DRC and LVS while
two runs of the kit's extra DRC rules and three timed simulations ran beside it; run
alone it gave ``SIGNOFF PASS`` too. After the full-load rate changed from 13 to 16
samples, ``signoff run CONFIG --only bench,power,ir --record`` renewed those figures on
all four configurations (6 minutes side by side). Excerpt of the figures:

.. code-block:: text

   dpp_chip_150    setup_slack_ns=0.6718  hold_slack_ns=0.062341  power_mw=44.0786  link 100%
   dpp_chip        setup_slack_ns=2.2878  hold_slack_ns=0.062341  power_mw=38.2982  link 100%
   dpp_chip_s_150  setup_slack_ns=0.62689 hold_slack_ns=0.035246  power_mw=43.8357  link 100%
   dpp_chip_s      setup_slack_ns=2.2429  hold_slack_ns=0.035246  power_mw=38.0821  link 100%
   ir drop/VDD, VSS: 0.231 / 0.240 %, 0.189 / 0.198 %, 0.192 / 0.282 %, 0.159 / 0.233 %

``make checks`` passed on ``dpp_chip`` (its power and SRAM enable checks ran again after
the rate change). On the derivative's recording build ``clock-report``, ``cell-report``,
``check-gating``, ``check-keepout``, ``check-floorplan``, ``check-power``,
``check-power-150`` and ``check-history-enable`` (both grades) ran and passed; its other
own checks ran in the release run only (run 28).

Power
-----

``runs/power/27_release_2_2_*.txt``, typical corner, standard cells (mW):

==============  =====  =========  ===========  ====  =======================================
Part            Grade  Full load  Two-channel  Idle  Against the specification
==============  =====  =========  ===========  ====  =======================================
``dpp_chip``    120    27.258     33.02%       6.4%  full load over the plan's 26.8; share
                                                     over 33.0%; idle 1.733 under 1.75
``dpp_chip``    150    33.899     33.0%        6.2%  full load over the plan's 33.5
Henfield-DPP S  120    27.085     33.24%       6.8%  share over 33.0%; idle 1.835 over 1.75
Henfield-DPP S  150    33.693     33.2%        6.6%  within every target
==============  =====  =========  ===========  ====  =======================================

The misses stand in ``signoff/pending`` with their causes (design review, F4 and F5). SRAM
enables at full load are 7.53% to 7.96% at both grades and none in idle.

Reset paths and timed simulation
--------------------------------

``make reset-paths`` (four single-thread timer runs a part) passes on both parts. On
``dpp_chip`` the 69 endpoints of the event FIFO's writer take the two-cycle exception with
worst setup slack -0.925 ns against 6.667 ns allowed; on the derivative they meet one cycle
(+0.274 ns). The front-end and link groups now start at their synchronizers' own clocks:
worst +7.830 and +18.317 ns on ``dpp_chip``. ``make reset-paths-selftest`` passes on both:
the run without clear arcs, a relabelled endpoint, a cut file, an unparsed slack, a
missing run, an excepted path past its extra cycles, the rows without the SRAM rules, a
missing assertion and an exception that matches no path each fail, and on ``dpp_chip`` the
rows without the exceptions fail too.

``make timed TIMED_JOBS=3`` on ``dpp_chip``: 26 of 26 runs pass, the alignment and refit
lines carrying ``link_reset`` and ``refit_reset`` with the event outputs allowed 12 ns after
their ``clk_host`` edge. On Henfield-DPP S the resets case at the slow corner and 120 MHz
first failed on a setup 71 ps short at ``u_link_reset_sync.stage1``, the link reset
synchronizer's first stage, which now samples the ``clk_core`` pulse as data; the check
counts that stage as a synchronizer's first stage from commit ``6e8450e`` on, and the run
passed again. After the full-load rate changed, the workload and two-channel runs of both
parts ran again: 26 of 26 pass on each part. Excerpt of ``build/dpp_chip_s/timed/summary.txt``:

.. code-block:: text

   dpp_chip_s  slow   120 MHz resets             167  pass            0  expected: 160 in reset, 8 synchronizer
   dpp_chip_s  slow   150 MHz alignment           70  pass            0  expected: 32 in reset, 19 synchronizer
   dpp_chip_s  fast   150 MHz resets             102  pass            0  expected: 2 synchronizer

Duplicate scan
--------------

``duplicates --change --base 34624a2`` found two pairs, both by shape alone: the set-up of
``scenario_refit_reset`` against ``scenario_adc_stop`` in the model, and the link-reset
monitor's declarations in the bench against the event FIFO bench's. The square-wave set-up
that ``counter_cycle`` and ``link_reset`` shared was made one function.

Analyses of run 26 on the new layouts
-------------------------------------

Beside the release run, at a lowered priority: ``make POWER_JOBS=2 power-corners
power-corners-150 power-glitch em-vcd check-em io-supply`` on each part. The tables are in
``runs/power/corners_*``, ``glitch_*``, ``em_*`` and ``io_supply_*`` and the figures in the
power and IR document. The highest total is ``dpp_chip`` at 150 MHz, full load, fast corner,
58.595 mW (release 2.1: 58.958 mW); no ratio moves more than 0.2 points between corners;
glitches add 24.3% and 24.7% at full load; the grid's worst current ratio is 0.052 and
0.063 of the DC limit, both on the south VDD pad's TopMetal2 strap, and the check passes
on both parts; the I/O supply pads carry at most 1.99 mA at full load (4.99 mA worst case)
on ``dpp_chip``.

Not run
-------

* The kit's extra DRC rules: both runs were stopped after 45 minutes to free memory for
  the sign-off runs, and were not started again.
* ``make timed-selftest``, ``timed-checks-selftest``, ``power-corners-selftest`` and
  ``check-em-selftest`` on the new layouts.
* The glitch report's breakdown by unit.

Clean run (run 28)
------------------

A clean clone of ``fa1fce8`` with ``build/`` empty ran ``make signoff
SIGNOFF_FLAGS=--release`` at the pinned 8 layout threads, from 01:09 to 02:47 UTC on
2026-12-28, with the analyses above beside it. Both layouts were built once, side by side;
each final netlist was proved equal to the RTL. ``signoff/dpp_chip.toml``,
``dpp_chip_150.toml``, ``dpp_chip_s.toml`` and ``dpp_chip_s_150.toml`` each gave ``SIGNOFF
PASS`` under the release bars with 29 checks passed, the record among them (frozen,
rebuilt, levels and faults not applicable, and the lock check, which had nothing to
compare in the clone; the recording builds in the project's checkout passed it), and
``make checks`` passed on both parts. Both parts' final DEF and GDS equal the recording
builds' byte for byte (``91442bdc...`` and ``783175273...`` for the DEF files), so the
figures above are the release's. ``runs/signoff_excerpt.txt`` holds the verdicts. CI
(``.ci/run`` with an empty HOME, 23 steps) passed on a clean clone of ``0b8b5b4`` in 12
minutes, from 02:39 to 02:51 UTC.
