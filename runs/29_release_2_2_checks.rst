Run 29: release 2.2's GDS and layouts, the checks that run 27 left out
======================================================================

Run 27 left four things undone on release 2.2's layouts: the kit's extra DRC rules, the
per-layer densities, the self-tests of the timed, power, current density and I/O supply
checks, and the glitch breakdown by unit. This run does them on the layouts and GDS files
of the recording builds of run 27, which the clean run of ``fa1fce8`` (run 28) rebuilt
byte for byte (``dpp_chip`` GDS MD5 ``6c3559d2...``, Henfield-DPP S ``b3ace7f7...``). No
layout was rebuilt. Everything ran on 2026-12-28 in the project's tree, from commit
``ccc44a6`` on.

Extra DRC rules
---------------

``signoff run signoff/dpp_chip_extra.toml --only drc -j 7`` and the same for
``signoff/dpp_chip_s_extra.toml``, side by side, each with its own ``--out`` folder under
``/var/cache`` (03:12 to 06:18 UTC). Both passed, 3 of 3 items each, with no marker outside
the kit's black boxes (the SRAMs, pads, corners, fillers and bond pads). Inside them, 1,044
markers where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``) are not
counted, as on every earlier release. ``dpp_chip`` took 11,128 s and the derivative 9,577
s, beside CI and the runs below. Excerpt:

.. code-block:: text

   dpp_chip_extra    PASS  drc  3 of 3 items passed, 11128 s
   dpp_chip_s_extra  PASS  drc  3 of 3 items passed, 9577 s
             note: not counted: 1044 markers inside black boxes, where a bond pad meets
             its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Densities
---------

The kit's density deck (``run_drc.py --density_only --density_thr=2``, the command of the
stream-out document, Checks) ran on both GDS files side by side in 671 s and 586 s and
found no violation; the report databases hold no item. The figures are in the stream-out
document (Density). Against release 2.1's (run 26) no layer moved more than 0.3 points;
the least margin is still Metal2 on the derivative, now 2.47 points.

Self-tests on the new layouts
-----------------------------

Each ran once on each part, one at a time, beside the DRC runs:

=============================  ===================  ===================  =============================================
Target                         ``dpp_chip``         Henfield-DPP S       Outcome
=============================  ===================  ===================  =============================================
``timed-checks-selftest``      7 s                  4 s                  The SDF without a scan flop's entry and
                                                                         without its wires fails the coverage check;
                                                                         the idle run's judgement fails with a check
                                                                         unapplied and with a stray violation added
``power-corners-selftest``     57 s                 36 s                 12 passed, 0 failed; 13 of 13 after the change
                                                                         below
``check-em-selftest``          43 s                 37 s                 5 of 5 cases as expected
``io-supply-selftest``         316 s                218 s                4 of 4 cases as expected
``timed-selftest``             499 s                540 s                With the history SRAMs' clock-to-output at two
                                                                         core periods and 1 ns the workload run fails
                                                                         (unknown ``host_evt_data`` from 21,787 ns on)
=============================  ===================  ===================  =============================================

Glitches by unit
----------------

The command of ``power-glitch`` with ``--breakdown`` and ``--jobs 3`` on each part, on run
27's timed dumps at the typical corner and 120 MHz (about 15 minutes each). The tables are
``runs/power/glitch_units_dpp_chip_120.txt`` and ``glitch_units_dpp_chip_s_120.txt``, and
the power document (Power with glitches) sets them against run 27's zero-delay unit
tables. Both runs give run 27's group figures to the last digit (33.890 and 33.780 mW of
standard cells at full load). The shaper gives 4.475 mW (67%) and 4.745 mW (71%) of the
rise at full load, and the history 0.724 and 0.477 mW, against 0.184 mW on release 2.1's
``dpp_chip`` (run 26); that cause was not analysed.

A weakness of the power check
-----------------------------

The first breakdown run of the derivative was started by hand without the part's
settings that make exports, so the timer read the first part's history SRAM views. It
linked the derivative's 256-word SRAMs as black boxes, reported 33.740 mW of standard
cells and 0.100 mW of SRAMs (against 33.780 and 1.466 mW), and passed. The run was
discarded and repeated with the part's settings. The power report now fails when the
timer links any instance as a black box, and ``power-corners-selftest`` gained the case
(an SRAM's Liberty view left out), which is refused on both parts. The 62 power logs of
run 27 on the two layouts hold no black box.

The SDF and reset path runs link the netlist in the same way. Given the first SRAM's view
alone (``MACROS`` set on make's command line, in scratch folders), the SDF run's timer
wrote an SDF without the event FIFO SRAMs' entries, with a warning only; the reset path
run stopped with an error of its own. Both recipes now fail when the timer's log shows a black box other than a bond pad,
pad filler or corner, which have no logic and no view: the SDF run with one view fails,
and with the part's views it passes and writes the SDF of run 27 byte for byte, and the
reset path run its rows, the title line aside. The reset path rows' title line listed the clocks in the
order of their handles in memory, which changed between runs; it now sorts them by name.
``make reset-paths`` on both parts after that change gave reports equal to run 27's, and
``make reset-paths-selftest`` passed on both.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of ``1f395ba`` (23 steps), in 16
minutes beside the DRC runs.

Not run
-------

* The kit's window densities are checked but not printed, so they are not tabulated.
* The glitch figures remain at the typical corner and 120 MHz only.
