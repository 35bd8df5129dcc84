Run 26: power, current density, timed simulation and densities of release 2.1
==============================================================================

Release 2.1 (commit ``bd432d1``, runs 24 and 25) signs off both parts at both grades.
This run records, on the same layouts, what that sign-off does not measure: power at
the slow, typical and fast corners and with glitches, the current density of the core
grid at the highest power, the I/O supply pads' output current, simulations of the final
netlists with their extracted delays, the paths that the domain resets take through the
flops' clear pins, and the mask densities of both GDS files. Nothing was built. Every
analysis ran on a copy of the release build, whose final DEF files equal release 2.1's
(``c0e3c0cf...`` for ``dpp_chip``, ``9dc7c187...`` for the derivative), from commits of
main between ``7e3b527`` and the commit that lands this record, which changed scripts and
documents only. No layout changed, so release 2.1 stands and this record covers its
layouts. The figures are in the power and IR document, the stream-out document and the
floorplan document (Current density); this record gives the commands, short excerpts and
what was not run, and the notes beside it (``26_power_corners.rst``,
``26_current_density.txt``, ``26_timed_simulation.txt``, ``26_reset_paths.txt``) give
each analysis in full. All ran on 2026-12-27.

Commands and times
------------------

Each command ran in the background at a pinned count of one thread a process; at most
fifteen processes ran at once across the analyses.

=======================================================  =========  ==================
Command (each for ``PART=dpp_chip`` and ``dpp_chip_s``)  Processes  Wall time per part
=======================================================  =========  ==================
``make power-corners``, ``make power-corners-150``       4          384 to 458 s
``make timed TIMED_JOBS=3`` (SDF, 23 runs, summary)      3          1,256 s / 1,223 s
``make timed-selftest``, ``make timed-checks-selftest``  1          366 to 374 s
``make power-glitch``                                    2          938 s / 900 s
``make power-corners-selftest``                          1          34 to 41 s
``make em-vcd``                                          1          136 s / 134 s
``make check-em`` (fast corner, 150 MHz)                 1          about 540 s
``make check-em-selftest``                               1          31 to 37 s
``make io-supply``, ``make io-supply-selftest``          1          151 to 160 s
``make reset-paths-runs`` (four timer runs)              2 / 1      404 s / 690 s
``make reset-paths``, ``make reset-paths-selftest``      1          10 s, 72 s
The kit's density deck (``--density_only``)              2          507 s / 438 s
=======================================================  =========  ==================

Power at every corner and with glitches
---------------------------------------

``make power-corners`` and ``power-corners-150`` simulate each workload once per part and
grade without cell delays, keep the dumps, and report each at the three corners with that
corner's Liberty of cells, pads and SRAMs and its SPEF. Every pin of every report took its
activity from the dump. The typical rows equal the release records (``runs/power/22_*``,
``24_*``) to the last digit, and ``check-power`` writes its table byte for byte as before.
The full reports are ``runs/power/corners_*.txt`` and ``glitch_*.txt``. Excerpt of
``dpp_chip`` at 150 MHz, the highest total:

.. code-block:: text

   Corner  Workload      Std cells (mW)  SRAM (mW)  Pads (mW)  Total (mW)  Ratio  Limit  Annotated
   slow    workload              28.414      1.418      9.855      39.687  100.0%      -     100.0%
   typ     workload              33.876      1.879     12.136      47.890  100.0%      -     100.0%
   fast    workload              40.817      3.392     14.750      58.958  100.0%      -     100.0%
   fast    two_channel           12.511      0.808      5.445      18.764   30.7%    35%     100.0%
   fast    idle                   2.407      0.005      0.091       2.502    5.9%    15%     100.0%
   Highest total: workload at the fast corner, 58.958 mW (standard cells 40.817, SRAMs 3.392, pads 14.750).

No ratio exceeds its limit at any corner, part or grade (two-channel 30.6% to 30.9%, idle
5.9% to 6.4%). ``make power-glitch`` reports the timed simulation's dumps at the typical
corner and 120 MHz against the zero-delay run:

.. code-block:: text

   Workload      Ratio, zero-delay  Ratio, dumps  Limit
   workload                  100.0%        100.0%      -
   two_channel                30.8%         27.8%    35%
   idle                        6.1%          5.0%    15%

Glitches add 23.0% to full-load standard-cell power on ``dpp_chip`` (27.227 to 33.495 mW)
and 23.4% on the derivative (26.613 to 32.853 mW), 73% of it in the shaper. The
self-test refuses a report without a Clock row, an unreadable figure, groups that do not
add up, 94% of pins annotated, a missing Liberty or SPEF, one SPEF for three corners, a
folder without its dump, a dump without a time, and a dump with every second net renamed
(50.6% annotated).

Current density and I/O supplies
--------------------------------

``make em-vcd`` dumps the final netlist's full-load activity at 150 MHz (200.048 us of
window). ``make check-em`` reports each instance's power from it at the fast corner in the
timer (``scripts/em_power.py``), gives it to the router's static solver with the supplies
at the five pad straps of each net, and judges every wire piece and via array against the
technology LEF. A first run took the router's own instance power, which gave 37.292 mW on
``dpp_chip``'s grid where the timer gives 44.209 mW (sequential power 17.69 against 24.60
mW on the same netlist, parasitics and dump, the timer run by hand); its worst ratios were
0.043 and 0.051. The check now takes the timer's power, and its first run with it stopped on
80 bond pads without a power row, which are physical cells like the fillers; with them
counted as such both parts pass. Excerpt of ``runs/power/em_dpp_chip_s_fast_150.txt``:

.. code-block:: text

   Power on the grid 43.013 mW (32.59 mA), of which 10 SRAMs 3.125 mW; 192 pad cells left out (14.718 mW)
   Layer       Net  Pieces  Worst current (mA)  Width or cuts  Limit         Ratio   x (um)    y (um)
   TopMetal1   VSS    5864              2.7440        4.00 um  15 mA/um      0.046   1217.88    356.36
   TopMetal2   VDD     850              9.8680       10.00 um  16 mA/um      0.062   1124.00    316.81
   Net  Worst drop (mV)  Average drop (mV)  Worst (% of VDD)  Pins
   VDD            8.835              1.545             0.669  312279
   em: PASS, every layer and via layer within its limit

``dpp_chip``'s worst ratio is 0.051 on the same strap. ``make check-em-selftest`` passed 5
of 5 on each part: the limits divided by 100 (23 of 26 rows over), no TopMetal1 limit, a
broken current line and no VSS current file each fail. ``make io-supply`` gives the output
pads' current on each I/O supply pad, at most 2.05 mA at full load and 4.99 mA in the worst
case (``runs/power/io_supply_*.txt``); the kit gives no limit to judge it by. Its
self-test fails on a missing dump, no IOVDD pad, no output load and a 1 uA pad limit. The
notes of these runs are ``26_current_density.txt``.

Timing-annotated simulation
---------------------------

``scripts/write_sdf.tcl`` writes each corner's SDF from the final netlist (without its
224 or 192 physical-only cells) and that corner's SPEF, one corner to a session of the
timer, with the clear and preset arcs timed (left out, the timer writes every flop's
reset-to-output delay as zero). Wire delays stay INTERCONNECT entries: ``dpp_chip``'s file
has 127,105 IOPATH and 84,090 INTERCONNECT entries and covers 30,014 of 31,709 cells; the
1,695 others have no timing arc. The derivative's has 125,577 and 83,359 and covers 29,640
of 31,310. Two fixes fit the timer's checks to the kit's models, one file per mode: each
SRAM bus keeps the largest limit of its bits (the model checks a bus as one vector, so
7,168 per-bit checks were not applied before), and a mode leaves out the checks of the
scan or functional data pins that it does not use (the models check both at all times,
which gave false violations on scan inputs in functional runs).

The simulator applies the SDF to the chip's instance at the corner's value (slow: max,
typical: typ, fast: min): cell paths, conditional paths included, the SRAMs' bit paths on
their bus path, wire delays at the load pin, and wires into output ports with an option
that the hook sets. It applies setup, hold, recovery, removal and width checks, negative
limits included. Its summary, restated by the hook, gave in every run
``cells 30015 of 30015, missing 0; paths 127105 of 127105; wires 84090 of 84090,
unresolved 0; checks 51332 of 51332`` on ``dpp_chip``. Checks annotated this way only
report: no notifier toggles, a violating flop keeps the value that the delays give it,
and the exit code does not change. ``scripts/timed_sim.py`` therefore fails a run on any
violation of its table except three classes: the first flop of a two-flop synchronizer;
a recovery or removal at a reset synchronizer; and a flop, clock gate or SRAM access
whose resets were all asserted at that moment, traced from the reset sources through
the reset trees. A timing fault also shows as a mismatch or assertion of the bench,
through the real delays.

===================  ======================================================  ===============  ===============
Corner and clocks    Cases                                                   ``dpp_chip``     Henfield-DPP S
===================  ======================================================  ===============  ===============
typ, 120 MHz         workload, two_channel, idle, with their dumps            3 pass           3 pass
slow, 120 MHz        workload, resets, refit, registers, backpressure,       6 pass           6 pass
                     and the refit-load bench
slow, 150 MHz        the same six                                            5 pass, 1 fail   6 pass
fast, 150 MHz        the same six                                            6 pass           6 pass
slow and fast        scan shift through all eight chains at 20 MHz           2 pass           2 pass
===================  ======================================================  ===============  ===============

Bench runs took 53 to 117 s each, the dumping workload runs 674 to 707 s. The refit-load
bench gave the RTL's results at every corner and grade (worst margin 76 cycles). The
failing run, from ``build/timed/summary.txt``:

.. code-block:: text

   dpp_chip    slow   150 MHz resets              91  FAIL            1  1 timing check violations,
   the first $setup at 222482.678 ns in probe_top.bench.dut.u_core.u_input_fifo.gen_entry[4].
   gen_lane[1].lane_value[10]$_DFF_PN0_ (sg13g2_sdfrbp_1), limit 422 ps, short by 30 ps;
   expected: 38 in reset, 20 synchronizer

Cause: run control 7 sets the front-end reset pulse (a ``clk_core`` register in
``dpp_regs``). It reaches ``u_frontend_reset_sync`` through the synchronizer's
asynchronous clear, so the front-end reset falls at an arbitrary phase of ``clk_adc``,
and the ADC receiver's lane registers clear 1.3 ns later. The input FIFO's write side is
reset by ``rst_n`` alone, as the specification's Resets section requires, and it was
loading entry 4 at the ``clk_adc`` edge 0.4 ns after that: the entry's data changed
inside its setup window, so in silicon that entry can keep a mix of the old sample and
zero. The bench passed, and the same case passed on the derivative and at the other
corners, because the phase of the cut differs. Sign-off's timing does not see the path,
since it does not time paths through clear arcs. The paths of this class are listed in
full under Reset paths below.

The self-test raised the history SRAMs' clock-to-output to 17.666 ns (two core periods
and 1 ns) in a copy of the typical SDF: the workload run failed on both parts with an
unknown ``host_evt_data`` from 21.7 us (``BENCH FAIL`` after 366 s and 374 s). The
coverage check failed on an SDF without one scan flop and its wires, and the run
judgement failed on the idle run with one check left unapplied and with a violation
added at a flop out of reset.

Reset paths
-----------

``make reset-paths`` times each final netlist with the clear and preset arcs on, at the
slow and fast corners with both grades' functional constraints, one corner and grade to a
run of the timer (four runs a part, about 3.5 minutes each). It lists the worst path to
every endpoint from each reset source (the ``rst_n`` pad, the six reset synchronizers'
outputs, the gates at the domain synchronizers' inputs) through a clear arc of a flop that
the source resets. Class A endpoints are held in reset by the same event; class B
endpoints are not. The check fails on a class B endpoint with negative slack or reached
from another clock. It fails on both parts, as it must while the faults below stand.
Excerpt of ``dpp_chip``'s report:

.. code-block:: text

   Class   Source     Endpoints Failing  Worst setup (ns)         Worst hold (ns)
   A       datapath        5095       0    -4.437 slow_150           0.779 fast_150
   B       datapath          94      77    -2.731 slow_150           1.105 fast_150
   B       frontend         333     333     1.332 slow_150           0.643 fast_150
   B       link              13      13    -1.049 slow_150           0.920 fast_150
   B       rst_n pad          1       1    -3.980 slow_150        -

The derivative fails on 390 class B endpoints (44 with negative slack; datapath -1.324 ns,
front end +0.817 ns, link +0.216 ns). The class B groups, from the RTL and the
specification (the notes, ``26_reset_paths.txt``, give each path):

* Front-end reset into the input FIFO's write side (333 endpoints on each part): the
  fault that the timed simulation saw. An entry being written when the front-end reset
  falls can keep a mixed sample, slot or first bit, the sequencer issues it, and the wrong
  value reaches an event and the channel's state, which the reset keeps. Fix: assert the
  front-end reset on a ``clk_adc`` edge (the pulse into the synchronizer as data, only
  ``rst_n`` on its clear); a hand run of the timer gives +8.630 ns there.
* Datapath reset into the event FIFO's writer (70 endpoints): the clear of
  ``evt_valid`` reaches ``write_binary`` more than a period after the pulse at the slow
  corner and within it at the fast corner, so between them it can meet a ``clk_core`` edge
  while an event is written. ``write_binary`` is a binary count and can take a value that
  is neither the old nor the new pointer; corrupted, repeated or lost events then reach
  ``host_evt_data`` until the next ``rst_n``. Fix: give the event FIFO ``evt_valid`` masked
  by the datapath reset pulse, a short path ahead of the clear.
* Datapath reset into the status counters' gates: a frame error or missing pair in the
  cycle in which the pulse rises can corrupt that counter. Fix: the same mask on
  ``frame_error_a``, ``frame_error_b`` and ``missing_pair``.
* Link reset into the event FIFO's read side, datapath reset into the input FIFO's read
  gate, and both resets into the history clock gate: a cut step changes one Gray bit, or a
  spoiled SRAM word is never read, so no corrupted state stays. The check still counts
  them; asserting the link reset on a ``clk_host`` edge would remove the link group.

The operating workaround for both faults is to write ``CHAN_EN = 0``, wait, send the
front-end or datapath reset and restore ``CHAN_EN``; the wait needed before a datapath
reset is not stated by the documents and was not measured. The fixes change the RTL and so
both layouts, and were not made in this run: the findings are listed (README, Open items;
design review, "Sign-off record of release 2.1"; integration notes, Known faults). The
self-test (``make reset-paths-selftest``) fails with the clear arcs off (no paths), a class
A endpoint relabelled, a cut file, an unparsed slack and a missing run.

Density and seal ring
---------------------

kit's density deck on run 09's layout, and the derivative had none. This run measures
both parts' released GDS the same way, so that the document's figures belong to release
2.1 (commit ``bd432d1``). Nothing was built or changed. The GDS files are those of the
release build, and ``dpp_chip``'s is release 2.0's byte for byte.

==============  =======================================  ====================================
Part            GDS                                      MD5
==============  =======================================  ====================================
``dpp_chip``    ``build/gds/dpp_chip.gds``               ``bcf8d9aac18d6e75ffd8ecdc423799dd``
Henfield-DPP S  ``build/dpp_chip_s/gds/dpp_chip.gds``    ``714e56fdcd82c51ffdca9d76e1d2df70``
==============  =======================================  ====================================

The deck ran once for each file, one after the other, with ``--density_only
--density_thr=2`` and the top cell ``dpp_chip``, as that document's Checks section
shows. It took 507 s on ``dpp_chip`` and 438 s on the derivative. Both runs
ended with these lines and an empty report database:

.. code-block:: text

   Using EdgeSeal.boundary (39/4) for chip area: 6022116.0 um^2.
   Metal2     Density % = 37.70%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

   Using EdgeSeal.boundary (39/4) for chip area: 5442889.0 um^2.
   Metal2     Density % = 37.37%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

=========  ====================  ====================  ====================  ===========
Layer      ``dpp_chip``          ``dpp_chip``          Henfield-DPP S        Limit
           run 09                run 26                run 26
=========  ====================  ====================  ====================  ===========
Activ      38.8%                 38.94%                39.08%                35% to 55%
GatPoly    21.0%                 20.99%                20.70%                15% or more
Metal1     45.2%                 45.58%                44.80%                35% to 60%
Metal2     37.9%                 37.70%                37.37%                35% to 60%
Metal3     54.2%                 53.74%                53.97%                35% to 60%
Metal4     56.5%                 56.18%                56.14%                35% to 60%
Metal5     53.5%                 53.01%                53.71%                35% to 60%
TopMetal1  34.5%                 34.54%                35.80%                25% to 70%
TopMetal2  28.4%                 28.39%                29.44%                25% to 70%
=========  ====================  ====================  ====================  ===========

On ``dpp_chip`` no layer moved by as much as half a point from run 09's layout to release
2.1's. On the derivative TopMetal1 and TopMetal2 are about one point higher, since the
same pads take a larger share of the smaller die, and Metal2 keeps the least margin of
either part, 2.37 points above its minimum.

The seal ring's size was read from the same files, as the extent of the passivation
shapes (9/0) and of the EdgeSeal shapes (39/0) in the top cell. The ring is 2,404 um
square on ``dpp_chip`` (from 25 to 2,429 um) and 2,283 um on the derivative (from 25 to
2,308 um), as ``flow/gds.py`` derives from the die with its edge box of 25 um. The
EdgeSeal and metal rings run 7.2 um further in, and the fill starts at 39 um.

The deck checks every 800 um window but prints only the global densities, so no window
figure was recorded. The fill's own share of each layer and the density of the GDS of
releases 1.0 to 1.5 were not measured.

Timing views
------------

The notes on this machine's flows now say that a block's timing view must be written for
each corner in a run of its own, since with several corners loaded the fast view gets the
slow delays. The finish stage already writes each corner's Liberty view in its own run
(``flow/views.tcl`` once a corner). The released views confirm it: the first clock-to-output
entry of ``host_evt_data[0]`` is 5.322 ns in ``dpp_chip_slow.lib``, 3.212 ns in the
typical view and 2.192 ns in the fast view. The pending list has no row that the sign-off
command's own fault caused, so none was tried again.

What was not run, and weaknesses
--------------------------------

* Corners: the kit has no fast-process Liberty at 125 C, so the largest leakage is not
  analysed, and its fast SRAM Liberty is at -55 C against -40 C for cells and pads. Each
  corner reports the same zero-delay activity.
* Glitch power is measured at the typical corner and 120 MHz only, depends on how the
  simulator filters pulses shorter than a cell's delay, and counts every transition as a
  full swing. The shaper's share is from a unit breakdown, not confirmed cell by cell.
* Timed simulation: seven of the bench's twelve cases were not run with SDF at the slow and
  fast corners. The constraints' derates (0.95 and 1.05) and clock uncertainty are not in
  the SDF. A violation does not make a flop unknown, so the bench can pass a run that the
  table fails; the table is the judge. Ten pairs of negative limits a run at the slow
  corner are reported infeasible by the simulator and were not traced. The input ports
  carry the board driver's delay on clocks and data alike. The in-reset class counts SRAM
  accesses whose input flops were all in reset, which assumes that the SRAM words written
  then are not read before the reset's priming rewrites them; that was reasoned, not
  tested. The scan shift check takes its chain lengths from the placed design's report.
* Current density: the grid is judged at the fast corner and 150 MHz with zero-delay
  activity; with the typical corner's 23% of glitch power the currents would rise by
  about as much. A wire piece is judged on the widest shape that holds it, a via array
  on its mean current per cut. The pads' VDD share, peak switching current, the pads'
  inner wiring, bond wires and package are not modelled. Signal-net electromigration is
  not judged, since the kit gives no RMS or peak limit. The I/O supply pads' output
  current has no kit limit to be judged against.
* The router's own power engine gave 28% less sequential power than the timer on the
  same netlist, parasitics and dump (17.69 against 24.60 mW, ``dpp_chip``, fast corner,
  150 MHz); the grid analysis takes the timer's instance power, and the difference was not
  traced further.
* Densities: the deck prints global densities only, so no window figure was recorded.
* Repeated code: the duplicate scan of this run's changes (against ``7e3b527``) found the
  corner Liberty reader, the dump window check and the table ending written twice; each is
  now one function. Eight pairs remain: the pad feed points of the grid check and of the
  pre-layout drop estimate (``scripts/ir_estimate.tcl``, which no target runs, so a shared
  procedure could not be tested on it), the argument parsing and self-test shapes of the
  new Python checks, two lines of the Tcl scripts' preambles, the two simulation hooks'
  argument handling, and a report loop of the timed hook.
