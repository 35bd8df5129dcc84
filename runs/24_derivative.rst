Run 24: Henfield-DPP S, the small-die derivative
================================================

Release 2.1 adds Henfield-DPP S (``PART=dpp_chip_s``), ``dpp_chip`` with a 256x32 history
SRAM per channel on a 2,333 um die (the specification, Henfield-DPP S). This record
covers its first synthesis, its first layout and the one change that layout called for,
and the recording build that ``signoff/dpp_chip_s.toml`` and
``signoff/dpp_chip_s_150.toml`` passed with ``--record``. Every layout ran at the
pinned 8 layout threads against the 150 MHz constraints, as ``dpp_chip``'s does.

One source
----------

``scripts/design_files.py`` holds each part's history SRAM, depth and core side and
writes from them and ``design.json`` the four design files, each part's sign-off macro
list (``signoff/*.macros.toml``) and layout settings (``flow/parts/*.tcl``). The RTL
takes the depth from the define ``DPP_HISTORY_256``, which only the derivative's design
files set, and names both SRAMs literally under it: where a define named the macro, the
sign-off's design check found no model for it, because it looks for macro models by the
module names written in the RTL. The constraints find the history SRAMs by hierarchy.
Each sign-off run of the derivative shows the two-cycle exception with all eight
``u_history.gen_channel[*].u_sram.u_macro`` as its start points (design review,
Derivative plan, D2).

``dpp_chip``'s synthesized netlist stayed byte for byte release 2.0's after each of these
changes and after the assertion ``refit_in_blanking``, and at commit ``4baf885`` its
final DEF and GDS were release 2.0's byte for byte.

First synthesis
---------------

The derivative's first synthesis gives 23,272 standard cells without pads, 102 fewer
than ``dpp_chip``'s 23,374, and 466,845 um2 of cells, 1,627 um2 less: the refit readers'
and write pointers' addresses are one bit narrower. Its RTL has not changed since; the
assertion ``refit_in_blanking`` came later (commit ``c5405b1``, the RTL freeze of release
2.1) and leaves both parts' netlists unchanged. The outline was set at the freeze from
these figures as the floorplan document's Henfield-DPP S section gives: a core of
1,602.72 um and a die of 2,333 um.

First layout
------------

The first layout came through every stage with no router or antenna violation. Global
route left 1,242 gcell edges over their adjusted capacity by 3,093 tracks before the
repairs, all with free tracks (release 2.0: 1,496 by 3,734), and 16 edges with more wires
than free tracks at the end of the stage, which detailed routing resolved (design
review, Derivative plan, D7). Sign-off passed every check at both grades but the record,
which had no row for the derivative yet, with 2.420 ns of setup slack at 120 MHz and
0.804 ns at 150 MHz.

The spare placement then gave 666 gates in 70 clusters, 2.13% of the 31,316 placed cells,
over the plan's 2%. The spare grid has 8 by 8 bins over any core, so the smaller core's
bins of 200.34 um held logic in 54 bins where ``dpp_chip``'s 215.46 um bins held logic in
47. The grid now keeps bins of about ``dpp_chip``'s size, the core side over 215.46 um
rounded, which gives ``dpp_chip`` its 8 bins and the derivative 7 by 7 bins of
228.96 um: 43 base clusters, 16 dense ones and 589 gates, 1.89% of the placed cells. Every
kind that the register file's change needs is still within 150 um of its centre (12
inverters against 10, 6 OR2 against 5). This layout is the recording build below.

Recording build
---------------

Sign-off at commit ``4baf885`` with ``--record``: ``SIGNOFF PASS`` on
``signoff/dpp_chip_s.toml`` and ``signoff/dpp_chip_s_150.toml``, 29 checks passed on
each, the record being written. Mutants 30 of 30 and control mutants 20 of 20, coverage
99.42% of lines and 97.33% of branches, at both periods. The own checks (``make
PART=dpp_chip_s checks`` and ``check-selftests``) passed. Power is from ``make
check-power`` and ``check-power-150`` (``runs/power/24_release_2_1_s_120.txt`` and
``_150.txt``), skew and insertion from ``make clock-report``, cells from ``make
cell-report``. Release 2.0's figures are from its runs 22 and 23.

===========================================  ==========================  ==========================
Figure (slow corner unless named)            Release 2.0, dpp_chip       Release 2.1, dpp_chip_s
===========================================  ==========================  ==========================
Die side, area                               2,454 um, 6,022,116 um2     2,333 um, 5,442,889 um2
Core side                                    1,723.68 um                 1,602.72 um
Utilization, without / with spares           53.67% / 53.94%             51.80% / 52.09%
Synthesized cells, without pads              23,374                      23,272
Placed cells                                 31,619                      31,220
Registers, scan flops from synthesis         6,175, 6,084                6,158, 6,078
Hold delay cells                             467                         356
Clock tree buffers and gates                 1,974                       1,893
Spare gates / tie cells                      617 / 190 (1.95%)           589 / 182 (1.89%)
Wire length                                  2,225,422 um                2,145,616 um
Setup slack, functional, 120 / 150 MHz       2.589 / 0.972 ns            2.491 / 0.875 ns
Setup slack, shift, 120 / 150 MHz            6.766 / 5.100 ns            6.821 / 5.155 ns
Hold slack, functional, fast / slow          0.090 / 0.258 ns            0.087 / 0.215 ns
Hold slack, shift, fast / slow               0.056 / 0.193 ns            0.041 / 0.215 ns
``clk_core`` skew, slow / typ / fast         0.272 / 0.164 / 0.117 ns    0.262 / 0.139 / 0.094 ns
``clk_adc`` skew, slow / typ / fast          0.160 / 0.111 / 0.080 ns    0.166 / 0.098 / 0.069 ns
``clk_host`` skew, slow / typ / fast         0.117 / 0.075 / 0.050 ns    0.127 / 0.089 / 0.070 ns
``clk_host`` insertion from its pad          1.692 ns                    1.636 ns
Worst clock-gate enable slack, 150 MHz       1.310 ns                    1.338 ns
Static IR drop VDD / VSS, 120 MHz            0.169 / 0.195%              0.157 / 0.230%
Static IR drop VDD / VSS, 150 MHz            0.208 / 0.240%              0.193 / 0.283%
===========================================  ==========================  ==========================

Hold slack is the same at both grades; the hold figures of the table hold for both.

Standard-cell power by workload and group, typical corner, in mW:

=========================  =================  =================  =================  =================
Group, workload            2.0, 120 MHz       2.1 S, 120 MHz     2.0, 150 MHz       2.1 S, 150 MHz
=========================  =================  =================  =================  =================
Full load                  27.227             26.613             33.876             33.106
Two channels               8.389 (30.8%)      8.231 (30.9%)      10.428 (30.8%)     10.234 (30.9%)
Idle                       1.666 (6.1%)       1.690 (6.4%)       2.021 (6.0%)       2.054 (6.2%)
Full load: clock root      1.163              1.223              1.453              1.529
Full load: gated trees     4.653              4.354              5.772              5.404
Full load: repair cells    2.048              1.726              2.552              2.150
Full load: unit logic      19.365             19.309             24.102             24.026
Idle: clock root           1.118              1.182              1.397              1.477
History SRAMs and FIFO     1.528              1.473              1.879              1.810
=========================  =================  =================  =================  =================

The derivative's full load is 0.614 mW lower at 120 MHz: 0.30 mW in the gated clock trees
(0.14 mW of it in the history's, whose SRAM clock pins sit closer together) and 0.32 mW
in repair cells, with 3.6% less wire. Its idle power is 0.024 mW higher, in the free
running clock root: the trunk from the ``clk_core`` pad to the datapath's centroid is
1,083 um long against 945 um on ``dpp_chip``, because the centroid lies lower in the
smaller core. Static IR drop on VSS rose from 0.195% to 0.230% at 120 MHz: about the same
current enters a core with 7% shorter sides through the same ten supply pads, and the
highest drop sits at the clock buffers of the shaper and the differentiator near the
core's middle. It stays far within the 1.6% limit, and the design review's expectation
that the drop would only fall does not hold (Derivative plan, D8).

Every target of the specification's Henfield-DPP S section is met at both grades.

Extra DRC rules
---------------

The kit's extra DRC rules, which the release configurations leave out, ran in the
background with ``signoff run signoff/dpp_chip_extra.toml --only drc`` on release 2.0's
GDS (the clean build of ``751b8e1``, run 23) and ``signoff/dpp_chip_s_extra.toml`` on the
derivative's GDS of this record, which the clean run below rebuilt byte for byte. Both
passed with no marker outside the kit's black boxes (the SRAMs, pads, corners, fillers
and bond pads). Inside them, 1,044 markers where a bond pad meets its I/O cell
(``Pad.fR_*`` on Metal2 to TopMetal2) are not counted, as on release 1.3's GDS (run 16).
Release 2.0's run took 10,549 s and the derivative's 9,475 s, each beside other runs.

Clean run (run 25)
------------------

Release 2.1 is built and signed off from one commit with both parts. The first attempt,
at commit ``2d9f120``, ran the four sign-off runs side by side, beside two runs of the
kit's extra DRC rules and unit benches. The machine's 48 GB ran out while the sign-off
runs checked DRC and LVS, and the kernel ended three of them (exit 137); the fourth,
``signoff/dpp_chip_150.toml``, gave ``SIGNOFF PASS`` under the release bars. Its layouts
were already those below. ``make signoff`` now builds the two layouts side by side and
then runs one part's two sign-off runs at a time, with the other part's own checks beside
them (commit ``bd432d1``).

That first attempt's mutation run at 150 MHz found one surviving control mutant: the
event FIFO's ``draining`` without its reset (19 of 20 control mutants caught, so the
check passes; run 22 and run 24 had set it aside by the sign-off command's rule, and the
release run below sets it aside on the derivative and reports it on ``dpp_chip`` at both
grades). The
locked bench passes it in both simulators, since the first read edge after a reset
clears the flag while the empty FIFO holds its reads back. ``make
check-event-fifo-unit``, a new unit bench of the FIFO, catches it by the register values
in reset and by a chip reset in the middle of a link reset's drain.

The release run: a clean clone of ``bd432d1`` with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--release`` at the pinned 8 layout threads, 85 minutes. Both layouts were
built once; each final netlist was proved equal to the RTL; ``signoff/dpp_chip.toml``,
``signoff/dpp_chip_150.toml``, ``signoff/dpp_chip_s.toml`` and
``signoff/dpp_chip_s_150.toml`` each gave ``SIGNOFF PASS`` under the release bars with 30
checks passed, the record among them (frozen, rebuilt, levels and faults not
applicable); and ``make checks`` passed on both parts. ``runs/signoff_excerpt.txt`` holds
the verdicts.

``dpp_chip``'s synthesized netlist, final DEF and GDS are those of release 2.0's clean run
(run 23, commit ``751b8e1``) byte for byte, so the history parameter, the shared scripts
and the spare grid changed nothing in its layout (the design review, Derivative plan,
D4), and its figures are release 2.0's at both grades. Its power tables from this run
equal those of run 22. The derivative's final DEF and GDS equal the recording build's of
this record byte for byte, and so do its power tables. CI (``.ci/run``, 23 steps with the
derivative's) passed with an empty HOME on clean clones of ``ec83955`` (22 steps, before
the FIFO bench) and ``bd432d1``, in 12 minutes each.
