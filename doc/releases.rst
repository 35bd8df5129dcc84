Release history
===============

Henfield-DPP has had ten releases. Each is one commit that ``make signoff`` builds and
signs off from a clean checkout. This history keeps what every release changed and the figures that it was measured
at against the targets of its time, newest first, with the run of each figure. The README
gives the current status and the targets of both parts.

Building a release
------------------

=======  ===========  ==================================================================
Release  Commit       How to build it
=======  ===========  ==================================================================
2.2      ``fa1fce8``  ``make signoff`` from a checkout of the commit: both parts' new
                      layouts, each signed off at both grades
2.1      ``bd432d1``  ``make signoff`` from a checkout of the commit: ``dpp_chip``'s
                      layout (release 2.0's, byte for byte) and Henfield-DPP S's, each
                      signed off at both grades
2.0      ``751b8e1``  ``make signoff`` from a checkout of the commit: one layout, signed
                      off on ``signoff/dpp_chip.toml`` and ``signoff/dpp_chip_150.toml``
1.5      ``db4464a``  ``make signoff`` from a checkout of the commit
1.4.1    ``4009a1e``  ``make signoff`` from a checkout of the commit: it builds release
                      1.4, signs it off, and then builds and signs off release 1.4.1 on
                      its layout (``make rev141-signoff`` there)
1.4      ``f41e76f``  ``make signoff`` from a checkout of the commit; or, at commit
                      ``4009a1e``, ``make gds views equiv-final signoff-release checks``,
                      which stops before the patches
1.3      ``0828128``  ``make signoff`` from a checkout of the commit
1.2      ``c600979``  ``make signoff`` from a checkout of the commit; its ``make
                      picture`` needs ``scripts/placement_picture.py`` of ``0a35f27``
1.1      ``81b9a1a``  ``make signoff`` from a checkout of the commit: it builds release
                      1.0's database, the keep-out ECO on it (``make keepout-gds``), and
                      signs off both
1.0      ``23b0713``  ``make signoff`` from a checkout of the commit, or ``make gds`` at
                      commit ``81b9a1a``
=======  ===========  ==================================================================

Each commit's ``tools/README.rst`` names the tool versions that it was built with. The
records of releases 2.2, 2.1, 2.0, 1.5, 1.4.1, 1.4, 1.3, 1.2, 1.1 and 1.0 are runs 27
and 28, 24 to 26, 22 and 23, 20 and 21, 19, 18, 16, 14, 11 and 10.

Release 2.2
-----------

Release 2.2 mends five faults of release 2.1 in both parts, in one new layout of each
(design review, Release 2.2 change, and S1 to S3). Peak capture makes one event per pulse:
each channel keeps an armed bit, and after an event it triggers again only once the
height falls to ``TRIG``, or when a step on the pulse's tail makes the height rise, which
is marked pileup (the interface document, Sample processing). ``REVISION`` reads 0x0200.
Each domain reset synchronizer takes its pulse as data, so the front-end reset no longer
cuts an input FIFO write and a link reset moves the event outputs only just after a
``clk_host`` edge. The datapath reset pulse masks the event FIFO's writer and the frame
error and missing pair counts ahead of the reset tree's clear. The history SRAMs' capture
checks sample on the free-running core clock, so a reset that cuts a refit's reads no
longer fails them. No feature was added.

The bench gained a pin-timing check of the event outputs at every change, a link-reset
check, and three cases (``peak``, ``link_reset``, ``refit_reset``), each of which fails on
release 2.1's RTL; ``+then=`` takes a list so that the design files keep the sign-off's 12
bench runs. The model follows the new rule, and its cases' expected events were
regenerated. At one event per pulse the old full-load stimulus filled only 36% of the link,
so the full-load and two-channel runs now give each channel a step every 16 samples on
average (8 at least, 190 to 260 counts), about the rate that the link drains: 100% link use
at both grades. The reset path check
reads a rules file with the history SRAMs' discard rule and a two-cycle exception into the
event FIFO's writer on the mask's assertions, and passes on both parts; so does the
simulation of both final netlists with SDF (run 27).

On Henfield-DPP S the event FIFO pair stands 6.24 um east of the history block, and with
release 2.2's netlist the 40 um band between them left 178 gcell edges with more wires than
free tracks and a detailed route with a short and 134 antenna violations. The floorplan
stage now opens that band to a pin channel, 70 um, wherever the pair comes within one of
the block; ``dpp_chip``'s pair, 127 um away, keeps 40 um (floorplan document, Henfield-DPP
S).

Figures of the recording builds (run 27), which the release run rebuilt (run 28):

==================================  ======================  ======================  ======================  ======================
Figure                              ``dpp_chip`` 150 MHz    ``dpp_chip`` 120 MHz    Henfield-DPP S 150 MHz  Henfield-DPP S 120 MHz
==================================  ======================  ======================  ======================  ======================
Setup / hold slack                  0.672 / 0.062 ns        2.288 / 0.062 ns        0.627 / 0.035 ns        2.243 / 0.035 ns
Full-load standard-cell power       33.899 mW (plan 33.5)   27.258 mW (plan 26.8)   33.693 mW               27.085 mW
Two-channel / idle share            33.0% / 6.2%            33.02% / 6.4%           33.2% / 6.6%            33.24% / 6.8%
Idle standard-cell power            2.097 mW                1.733 mW                2.236 mW                1.835 mW
Static IR drop, VDD / VSS           0.231 / 0.240%          0.189 / 0.198%          0.192 / 0.282%          0.159 / 0.233%
Core / ADC / host skew, slow        0.276 / 0.157 / 0.130   as at 150 MHz           0.264 / 0.140 / 0.125   as at 150 MHz
Hold cells; spares; utilization     872; 1.97%; 54.14%      as at 150 MHz           588; 1.84%; 52.40%      as at 150 MHz
==================================  ======================  ======================  ======================  ======================

The two-channel share at 120 MHz misses the specification's 33.0% on both parts, and
Henfield-DPP S's idle power its 1.75 mW (design review, F4 and F5); ``dpp_chip``'s
full-load power misses release 2.0's plan budgets, as before. Every other target holds.

Run 29 checked release 2.2's GDS files and layouts further, without changing them: the
kit's extra DRC rules passed on both parts (outside the kit's black boxes), the density
deck found no violation (stream-out document, Density), the self-tests of the timed,
power, current density and I/O supply checks passed on the new layouts, and glitches were
broken down by unit (power document, Power with glitches).

Release 2.1
-----------

Run 26 analysed release 2.1's layouts beyond its sign-off, without changing them: power
at every corner and with glitches, the grid's current density, simulation of both final
netlists with SDF, the domain resets' paths through clear pins, and the densities of both
GDS files. It found two reset faults in both parts that need an RTL change (design review,
"Sign-off record of release 2.1", S1 to S3); release 2.1 stands with them listed and an
operating workaround, ``CHAN_EN = 0`` around those resets, in its integration notes.

Release 2.1 adds Henfield-DPP S (``PART=dpp_chip_s``), a cost-reduced derivative of
release 2.0 with the same function, pinout, pads, grades, scan chains and I/O budgets.
Each channel's history is a 256x32 SRAM holding its last 512 samples, since a refit reads
at most 128 words behind the write pointer; the specification (Henfield-DPP S) derives
why every refit stays bit-exact, keeps the two-cycle history reads, and sets the outline
from 53% utilization: a 1,602.72 um core and a 2,333 um die, 5,442,889 um2 against the
specification's ceiling of 5,480,000 um2. ``scripts/design_files.py`` names each part's
history SRAM, depth and core side once and writes the design files, the sign-off macro
lists and the layout settings from them; the RTL takes the depth from the define
``DPP_HISTORY_256``, and the constraints find the history SRAMs by hierarchy, so the
two-cycle exception holds all eight on both parts. The design review's Derivative plan
holds D1 to D8 with the run that covers each.

``make check-refit-load`` now runs the chip at its pins with all eight channels reset in
one ADC frame, each refit reading 128 words, at both periods on both parts: the least
margin from refit result to the end of blanking is 76 cycles, and the assertion
``refit_in_blanking`` fails on a copy whose divider is 24 cycles slower. The RTL was
frozen at commit ``c5405b1``; both parts pass the locked bench at both periods, and the
derivative's sign-off (run 24) caught 30 of 30 mutants and 20 of 20 control mutants with
99.42% of lines and 97.33% of branches covered at each. On ``dpp_chip`` the release run
left one control mutant alive, which ``make check-event-fifo-unit`` now catches (README,
Open items).

``dpp_chip``'s layout is release 2.0's, and the derivative's is built by the same scripts
against the 150 MHz constraints. Its spares keep bins of ``dpp_chip``'s size (7 by 7 on the
smaller core), which holds them at 1.89% of the placed cells (run 24).

.. figure:: layout_s.png
   :width: 600
   :alt: Placed and routed Henfield-DPP S, cells coloured by unit

   Henfield-DPP S as placed and routed in its recording build (run 24), which the
   release run rebuilt byte for byte (run 25). Cells are coloured by unit.

Henfield-DPP S against its targets (the specification, Henfield-DPP S, Targets) on its
one layout, first at 150 MHz against ``signoff/dpp_chip_s_150.toml``:

==========================================================  ================  =======================  =================================
Target at 150 MHz                                           Limit             Measured (run 24)        Source
==========================================================  ================  =======================  =================================
Core clock 6.667 ns, slow corner, 5% OCV                    setup 0.1 ns      0.875 ns                 sign-off, slack
Hold, slow and fast corners, both modes                     0 ns              0.041 ns                 sign-off, slack
Host clock insertion delay from its pad                     3.5 ns            1.64 ns (slow)           ``make clock-report``
Core clock skew, slow corner                                0.40 ns           0.262 ns                 ``make clock-report``
ADC and host clock skew, slow corner                        0.211 / 0.165 ns  0.166 / 0.127 ns         ``make clock-report``
Hold delay cells                                            1,240             356                      ``make cell-report``
Spare gates, share of placed cells                          1% to 2%          1.89% (589)              ``make cell-report``
Die area                                                    5,480,000 um2     5,442,889 um2            sign-off, goals
Utilization, core less keep-out, with spares                about 53%         52.09% (51.80% without)  ``make cell-report``
Full-load standard-cell power                               33.876 mW         33.106 mW (estimate)     ``make check-power-150``
Idle standard-cell power, share of full load                15%               6.2% (estimate)          ``make check-power-150``
Two-channel standard-cell power, share of full load         35%               30.9% (estimate)         ``make check-power-150``
Flops behind clock gates                                    85%               97.6%                    ``make check-gating``
History SRAM enables, full load                             under 10%         7.53 to 7.96%            ``make check-history-enable-150``
History SRAM enables, idle                                  0 cycles          0 cycles                 ``make check-history-enable-150``
Static IR drop at full load, VDD / VSS                      1.6%              0.193 / 0.283%           sign-off, ir
Northeast keep-out free of cells and of wires below Metal5  none inside       none, 0.28 um clear      ``make check-keepout``
Bench at the grade's clocks                                 every run passes  12 of 12                 sign-off, bench
==========================================================  ================  =======================  =================================

and at 120 MHz against ``signoff/dpp_chip_s.toml``:

=======================================================  ==================  ====================  =============================
Target at 120 MHz                                        Limit               Measured (run 24)     Source
=======================================================  ==================  ====================  =============================
Core clock 8.333 ns, slow corner, 5% OCV                 setup 0.244 ns      2.491 ns              sign-off, slack
Hold, slow and fast corners, both modes                  0 ns                0.041 ns              sign-off, slack
Clock skews, insertion, hold cells, spares, die, keep-   as at 150 MHz       one layout            as at 150 MHz
out, utilization
Full-load standard-cell power                            27.227 mW           26.613 mW (estimate)  ``make check-power``
Idle standard-cell power                                 1.75 mW             1.690 mW (estimate)   ``make check-power``
Idle standard-cell power, share of full load             15%                 6.4% (estimate)       ``make check-power``
Two-channel standard-cell power                          33.0% of full load  30.9% (estimate)      ``make check-power``
Flops behind clock gates                                 85%                 97.6%                 ``make check-gating``
History SRAM enables, full load                          under 10%           7.53 to 7.96%         ``make check-history-enable``
History SRAM enables, idle                               0 cycles            0 cycles              ``make check-history-enable``
Static IR drop at full load, VDD / VSS                   1.6%                0.157 / 0.230%        sign-off, ir
Bench at the grade's clocks                              every run passes    12 of 12              sign-off, bench
=======================================================  ==================  ====================  =============================

Its clock trees have 1,893 buffers and gates and the worst clock-gate enable slack is
1.338 ns at 150 MHz (3.004 ns at 120 MHz). ``dpp_chip``'s targets at both grades are
those of release 2.0 (Release 2.0, Targets), since its layout is release 2.0's byte for
byte; the clean run (run 25) signed both parts off again from one commit.

The before-and-after table against release 2.0, with power by group, is in run 24's
record. The targets are the specification's (Henfield-DPP S, Targets); the power targets
are release 2.0's figures at each grade.

Release 2.0
-----------

Release 2.0 keeps release 1.5's function, pinout, pads, outline, keep-out, SRAM strips,
grid and scan chains, and builds new base layers that close timing at 150 MHz
(``clk_core`` 6.667 ns, ``clk_adc`` 13.334 ns, ``clk_host`` 25 ns). One layout is built
against the 150 MHz constraints and signed off at both grades; the constraints of both
come from one source, ``constraints/dpp_chip.grades.tcl``, and differ only in the periods.
The specification's Release 2.0 targets give the plan, and the design review's Release
2.0 plan its eight findings.

The history SRAMs give their read data 6.43 ns after the clock at the slow corner, so each
history read now takes two cycles under a multicycle exception, with no access of that
SRAM at the edge in between; assertions in the SRAM wrapper check both in every bench
run, and ``make check-history-unit`` cancels refits against reads in flight. Eight
refits at once still land before their blanking ends, with at least 53 cycles to spare
(76 in ``make check-refit-load``), and the assertion ``refit_in_blanking`` fails on one
that does not.
The refit reader gains a register stage, the history's outer clock gate takes its enable
from two registers set a cycle ahead, the poles select their prefetch by a one-hot channel
from a register and saturate from carry and sign, the baseline writes its tracked slope
back a cycle later, and the divider gives the magnitude and the sign a cycle each. No
latency is added in S0 to S6 or on the command-to-record path, and the locked bench passes
at both grades, where 30 of 30 mutants and 20 of 20 control mutants are caught and
coverage is 99.42% of lines and 97.33% of branches. Three dense spare clusters now stand
at the register file's centre. The RTL was frozen at commit ``513d0b4``.
``REVISION`` still reads 0x0100, since the function is release 1.5's; the grade is the
clock at which a part is tested.

====================================  ========================  ========================  ====================  =====================
Figure (slow corner unless named)     Release 1.5 (run 20)      Release 2.0, 120 MHz      Release 2.0, 150 MHz  Release 2.0 target
====================================  ========================  ========================  ====================  =====================
Full-load standard-cell power         25.883 mW                 27.227 mW                 33.876 mW             26.8 / 33.5 mW
Two-channel standard-cell power       8.050 mW, 31.1%           8.389 mW, 30.8%           10.428 mW, 30.8%      33.0% / 35%
Idle standard-cell power              1.671 mW, 6.5%            1.666 mW, 6.1%            2.021 mW, 6.0%        1.75 mW and 15% / 15%
Setup slack, sign-off                 0.418 ns                  2.589 ns                  0.972 ns              0.244 / 0.1 ns
Hold slack, sign-off                  0.082 ns                  0.056 ns                  0.056 ns              0 ns
``clk_core`` skew, slow / typ / fast  0.328 / 0.211 / 0.145 ns  0.272 / 0.164 / 0.117 ns  one layout            0.40 ns, slow
``clk_adc`` / ``clk_host`` skew       0.183 / 0.082 ns          0.160 / 0.117 ns          one layout            0.211 / 0.165 ns
``clk_host`` insertion from its pad   1.48 ns                   1.69 ns                   one layout            3.5 ns
Worst clock-gate enable slack         1.005 ns                  2.976 ns                  1.310 ns              -
Hold delay cells                      792                       467                       one layout            1,240
Clock tree buffers and gates          1,942                     1,974                     one layout            -
Scan flops from synthesis             5,827                     6,084                     one layout            -
Placed cells                          30,882                    31,619                    one layout            -
Spare gates / tie cells               596 / 184                 617 / 190 (1.95%)         one layout            1% to 2%
Static IR drop, VDD / VSS             0.165 / 0.184%            0.169 / 0.195%            0.208 / 0.240%        1.6%
Utilization, without / with spares    52.73% / 52.98%           53.67% / 53.94%           one layout            55.0% with spares
====================================  ========================  ========================  ====================  =====================

Release 2.0's enable slack at 120 MHz is its 150 MHz figure plus 1.666 ns, from the same
report. Full-load power at 120 MHz rose by 1.344 mW. Its largest parts are the
baseline's write-back register and its tree (0.51 mW), the repairs and sizing at
6.667 ns (0.33 mW), the history's reader stage and two-cycle reads (0.35 mW)
and the shaper with its trees (0.15 mW); the placement decides the clock trees' share by
several tenths of a milliwatt from one netlist to the next (run 22). Idle power meets the
plan's 1.75 mW. At 150 MHz the power scales with the clock, and the ratios stay those of
120 MHz.

Targets
~~~~~~~

The specification's targets and the Release 2.0 targets of its plan, on release 2.0's one
layout (run 22), first at 150 MHz against ``signoff/dpp_chip_150.toml``:

==========================================================  ================  =======================  =================================
Target at 150 MHz                                           Limit             Measured (run 22)        Source
==========================================================  ================  =======================  =================================
Core clock 6.667 ns, slow corner, 5% OCV                    setup 0.1 ns      0.972 ns                 sign-off, slack
Hold, slow and fast corners, both modes                     0 ns              0.056 ns                 sign-off, slack
Host clock insertion delay from its pad                     3.5 ns            1.69 ns (slow)           ``make clock-report``
Core clock skew, slow corner                                0.40 ns           0.272 ns                 ``make clock-report``
ADC and host clock skew, slow corner                        0.211 / 0.165 ns  0.160 / 0.117 ns         ``make clock-report``
Hold delay cells                                            1,240             467                      ``make cell-report``
Spare gates, share of placed cells                          1% to 2%          1.95% (617)              ``make cell-report``
Link throughput at full load                                90% of cycles     100%                     sign-off, bench
Die area (outline at RTL freeze)                            6,022,116 um2     6,022,116 um2            sign-off, goals
Utilization, core less keep-out, with spares                55.0%             53.94% (53.67% without)  ``make cell-report``
Full-load standard-cell power                               33.5 mW (plan)    33.876 mW (estimate)     ``make check-power-150``
Idle standard-cell power, share of full load                15%               6.0% (estimate)          ``make check-power-150``
Two-channel standard-cell power, share of full load         35%               30.8% (estimate)         ``make check-power-150``
Flops behind clock gates                                    85%               97.6%                    ``make check-gating``
History SRAM enables, full load                             under 10%         7.53 to 7.96%            ``make check-history-enable-150``
History SRAM enables, idle                                  0 cycles          0 cycles                 ``make check-history-enable-150``
Static IR drop at full load                                 1.6%              0.208 / 0.240%           sign-off, ir
Northeast keep-out free of cells and of wires below Metal5  none inside       none, 0.28 um clear      ``make check-keepout``
Bench at the grade's clocks                                 every run passes  12 of 12                 sign-off, bench
==========================================================  ================  =======================  =================================

and at 120 MHz against ``signoff/dpp_chip.toml``, where the specification's targets and
release 1.4's hold, and the plan bounds the power that the grade may add:

=======================================================  ==================  ====================  =============================
Target at 120 MHz                                        Limit               Measured (run 22)     Source
=======================================================  ==================  ====================  =============================
Core clock 8.333 ns, slow corner, 5% OCV                 setup 0.244 ns      2.589 ns              sign-off, slack
Hold, slow and fast corners, both modes                  0 ns                0.056 ns              sign-off, slack
Clock skews, insertion, hold cells, spares, utilization  as at 150 MHz       one layout            as at 150 MHz
Full-load standard-cell power                            26.8 mW (plan)      27.227 mW (estimate)  ``make check-power``
Idle standard-cell power                                 1.75 mW (plan)      1.666 mW (estimate)   ``make check-power``
Idle standard-cell power, share of full load             15%                 6.1% (estimate)       ``make check-power``
Two-channel standard-cell power                          33.0% of full load  30.8% (estimate)      ``make check-power``
Flops behind clock gates                                 85%                 97.6%                 ``make check-gating``
History SRAM enables, full load                          under 10%           7.53 to 7.96%         ``make check-history-enable``
History SRAM enables, idle                               0 cycles            0 cycles              ``make check-history-enable``
Static IR drop at full load                              1.6%                0.169 / 0.195%        sign-off, ir
Bench at the grade's clocks                              every run passes    12 of 12              sign-off, bench
=======================================================  ==================  ====================  =============================

``make check-power`` and ``make check-power-150`` judge the specification's own limits
of 35% and 15%, and pass them. The plan's full-load budgets (26.8 mW at 120 MHz, 33.5 mW
at 150 MHz) are missed and listed in ``signoff/pending``: three trials of run 22 (a
region for the shaper, the differentiator without its prefetch, a denser placement) and a
fourth (the baseline without its write-back register) gave 27.261 to 28.625 mW, and the
placement's clock trees moved the figure more than any change of the RTL. Release 1.4's
bound of 53.5% utilization without spares is exceeded by the grade's registers and repair,
as the plan foresaw; its 55% with spares holds.

Utilization is standard-cell area (664,647 um2 without spares, 672,081 um2 with them)
plus SRAM area (830,292 um2) over the core (1,723.68 um square) less the northeast
keep-out (430.92 um square). The power figures rest on typical-corner Liberty and
extracted parasitics with activity from the final netlist's simulation, so they are
estimates. The IR limit of 2% at 1.25 times full load is checked as 1.6% at full load,
because static drop is linear in current.

The planned size is 32,000 placed cells (``cells = 32000`` in the locked limits); the
sign-off command allows 1.5 times it in the synthesized netlist. The layout holds
31,619: 21,761 cells from synthesis, 2,853 rebuffers, 1,800 buffers of the scan
enable and reset trees, 467 hold cells, 1,444 tie cells, 1,974 clock-tree buffers and
gates, 617 spare gates and their 190 tie cells, and 513 others (slew and fanout buffers,
lockup latches and their ties, antenna diodes). The floorplan document (Placed cells) has
the full table from ``make cell-report``. The sign-off command counts 23,426
synthesized cells.

Release 1.5
-----------

Release 1.5 keeps the pinout, outline, keep-out, floorplan, pad ring, SRAMs, grid and
scan chains, and builds new base layers from RTL that holds release 1.4.1's change (the
status counters clear on read). A read that waits in the command queue behind a
run-control packet with the link-reset flag, and that the core takes while the link
reset lasts, is now dropped and counted in ``CMD_ERR``, and its counter keeps its count;
in release 1.4.1 the reset discarded its record after the read had cleared the counter
(design review, Release 1.4.1 change, R1). ``REVISION`` reads 0x0100: its high byte
counts base layers after release 1.4's, its low byte changes in metal, and the interface
document (Registers) tells what each value means for the host.

On the new netlist, release 1.4's flow built a clock tree of 2,327 buffers, up to 27
levels deep, and missed three release 1.4 targets (run 20, trial 20a). The tree builder
now has no bound on the span between tree cells and a 0.15 ns clock transition limit
while it builds, and the spare placement gives dense clusters to the 16 busiest quarters
only, the plan's number (the floorplan document, Core clock tree and Spare cells).

============================================  ========================  ========================  ==================
Figure (slow corner unless named)             Release 1.4 (run 18)      Release 1.5 (run 20)      Release 1.4 target
============================================  ========================  ========================  ==================
Two-channel standard-cell power               8.494 mW, 32.0%           8.050 mW, 31.1%           33.0%
Full-load standard-cell power                 26.546 mW                 25.883 mW                 26.713 mW
Idle standard-cell power                      1.967 mW, 7.4%            1.671 mW, 6.5%            1.968 mW
``clk_core`` skew, slow / typical / fast      0.281 / 0.149 / 0.104 ns  0.328 / 0.211 / 0.145 ns  0.40 ns, slow
``clk_adc`` / ``clk_host`` skew               0.132 / 0.125 ns          0.183 / 0.082 ns          0.211 / 0.165 ns
``clk_host`` insertion from its pad           1.96 ns                   1.48 ns                   3.5 ns
Setup slack, sign-off                         0.416 ns                  0.418 ns                  0.244 ns
Hold slack, sign-off, functional / shift      0.073 / 0.047 ns          0.082 / 0.082 ns          0 ns
Hold delay cells                              805                       792                       1,240
Clock tree buffers and gates                  2,215                     1,942                     -
Spare gates / tie cells                       610 / 188                 596 / 184                 1% to 2%
Placed cells                                  31,295                    30,882                    -
Static IR drop, VDD / VSS                     0.174 / 0.191%            0.165 / 0.184%            1.6%
Utilization, without / with spares            52.96% / 53.23%           52.73% / 52.98%           53%
============================================  ========================  ========================  ==================

The bench, model and cases are written for both grades: each case states its timing at
8.333 ns, the model scales the ``clk_adc`` phase and the ADC data delay to each period
and derives whatever depends on the core-to-host clock ratio for each one, and the bench
reads the cases of its period (``tests/cases`` and ``tests/cases/6667``). At 8.333 ns
every earlier case drives the same stimulus as before, to the picosecond. Two new cases
cover R1 and R5 of the design review: ``counter_queue`` (a counter read behind a link
reset, and a clear-counters flag behind a read at a full event FIFO) and
``counter_missing`` (``MISSING`` counting in its own read's capture cycle). On release
1.4.1's register file the bench fails three runs at both periods.

Release 1.4.1
-------------

Release 1.4.1 keeps release 1.4's base layers, cells, places, clock trees, pins and
outline, and rewires 57 of its 610 spare gates, with 245 pin connections and 57 new
nets: a read of a status counter's own address now clears it in the cycle in which the
read takes its value, an event of that cycle counts after the read, and ``REVISION`` at
0x1A reads 0x0001. The change lived in four patches (RTL, interface document, specification, and bench,
model and cases) that release 1.4.1's build applied to a copy of release 1.4's sources; a
script derived the netlist change from the patched RTL and mapped it onto the spares
nearest the logic, and a metal-only routing step routed only the changed nets. Both stay
at commit ``4009a1e``. No cell is added, removed, moved or resized; every layer below
Metal1 and the two top metals with their vias are identical to release 1.4's, and Metal1
to Metal5 with Via1 to Via4 change (run 19 lists why). The final netlist is proved equal to the
synthesized patched RTL, and the patched bench passes on the patched RTL and on that
netlist. The design review (Release 1.4.1 change) lists five findings of an independent
review.

============================================  ========================  ========================  ==================
Figure (slow corner unless named)             Release 1.4 (run 18)      Release 1.4.1 (run 19)    Release 1.4 target
============================================  ========================  ========================  ==================
Two-channel standard-cell power               8.494 mW, 32.0%           8.495 mW, 32.0%           33.0%
Full-load standard-cell power                 26.546 mW                 26.548 mW                 26.713 mW
Idle standard-cell power                      1.967 mW, 7.4%            1.967 mW, 7.4%            1.968 mW
``clk_core`` skew, slow / typical / fast      0.281 / 0.149 / 0.104 ns  0.281 / 0.149 / 0.102 ns  0.40 ns, slow
``clk_adc`` / ``clk_host`` skew               0.132 / 0.125 ns          0.132 / 0.125 ns          0.211 / 0.165 ns
``clk_host`` insertion from its pad           1.96 ns                   1.96 ns                   3.5 ns
Setup slack, sign-off                         0.416 ns                  0.416 ns                  0.244 ns
Hold slack, sign-off, functional / shift      0.073 / 0.047 ns          0.075 / 0.048 ns          0 ns
Worst setup / hold through the used spares    -                         0.527 / 0.316 ns          0 ns
Hold delay cells                              805                       805                       1,240
Spare gates, free / in use                    610 / 0                   553 / 57                  1% to 2%
Cells added, removed, moved, resized          -                         0, 0, 0, 0                0
Masks changed from release 1.4                -                         Metal1 to Metal5, Via1    fewest, lowest
                                                                        to Via4
============================================  ========================  ========================  ==================

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL, function, outline, pinout, scan chains and clock
trees, and places 610 spare gates with 188 tie cells in 62 clusters over the logic:
inverters, NAND, NOR, AND-OR, OR-AND, XOR, mux, AND, OR and buffers, denser over the
register file, command receiver, sequencer, event builder and host transmitter, none in
the keep-out, the SRAMs or their halos. Every input is tied, every output open, and no
spare is a flop. They go in at the end of the global-route stage, once the trees and
repairs are done, with every other cell locked (the floorplan document, Spare cells);
inserted earlier they changed the clock tree or the repair and cost up to 0.86 mW (run
17). The ECO stage now balances the clocks before it repairs shift hold, which brings
shift hold at the fast corner from 0.028 back to 0.047 ns. The datapath reset tree's
buffers and the rise of SRAM hold cells in release 1.3 are traced in run 17.

============================================  ========================  ========================  ==================
Figure (slow corner unless named)             Release 1.3 (run 16)      Release 1.4 (run 18)      Release 1.4 target
============================================  ========================  ========================  ==================
Two-channel standard-cell power               8.495 mW, 32.0%           8.494 mW, 32.0%           33.0%
Full-load standard-cell power                 26.555 mW                 26.546 mW                 26.713 mW
Idle standard-cell power                      1.968 mW, 7.4%            1.967 mW, 7.4%            1.968 mW
``clk_core`` skew, slow / typical / fast      0.270 / 0.152 / 0.109 ns  0.281 / 0.149 / 0.104 ns  0.40 ns, slow
``clk_adc`` / ``clk_host`` skew               0.131 / 0.114 ns          0.132 / 0.125 ns          0.211 / 0.165 ns
``clk_host`` insertion from its pad           1.95 ns                   1.96 ns                   3.5 ns
Setup slack, sign-off                         0.408 ns                  0.416 ns                  0.244 ns
Hold slack, sign-off, functional / shift      0.084 / 0.028 ns          0.073 / 0.047 ns          0 ns
Hold delay cells                              797                       805                       1,240
Spare gates / tie cells                       none                      610 / 188                 1% to 2%
Placed cells                                  30,489                    31,295                    -
Static IR drop, VDD / VSS                     0.174 / 0.190%            0.174 / 0.191%            1.6%
Utilization, without / with spares            53.0%                     52.96% / 53.23%           53%
============================================  ========================  ========================  ==================

Release 1.3
-----------

Release 1.3 restores margin on two-channel power at its cause, in the logic that runs
whatever the channel count. A disabled channel's samples are no longer stored: the ADC
capture takes ``CHAN_EN`` through a synchronizer per bit and loads its sample registers,
and the input FIFO its lanes' sample bits, only for enabled channels, while each FIFO
entry still carries every lane's slot and frame bits so that the read rhythm and the
frame-error counts do not change. The sequencer's free-running read state, valids and
channels run behind an exact gate, and its read-and-drop path loads only what it issues.
The ECO stage balances each clock once more on the extracted routed tree. Run 15 records
seventeen trials, among them a gate for each history channel and for each history SRAM,
which deepened the core clock tree and are not kept.

============================================  ========================  ========================  ==================
Figure (slow corner unless named)             Release 1.2 (run 14)      Release 1.3 (run 16)      Release 1.3 target
============================================  ========================  ========================  ==================
Two-channel standard-cell power               9.336 mW, 34.9%           8.495 mW, 32.0%           33.0%
Full-load standard-cell power                 26.713 mW                 26.555 mW                 26.713 mW
Idle standard-cell power                      1.925 mW, 7.2%            1.968 mW, 7.4%            1.925 mW
``clk_core`` skew, slow / typical / fast      0.323 / 0.213 / 0.161 ns  0.270 / 0.152 / 0.109 ns  0.40 ns, slow
``clk_adc`` / ``clk_host`` skew               0.211 / 0.165 ns          0.131 / 0.114 ns          no worse
``clk_host`` insertion from its pad           1.72 ns                   1.95 ns                   3.5 ns
Setup slack, sign-off                         0.451 ns                  0.408 ns                  0.244 ns
Hold slack, sign-off, both modes              0.074 ns                  0.028 ns                  0 ns
Hold delay cells                              855                       797                       1,240
Placed cells                                  30,349                    30,489                    -
Static IR drop, VDD / VSS                     0.166 / 0.200%            0.174 / 0.190%            1.6%
Utilization, core less keep-out               52.9%                     53.0%                     53%
============================================  ========================  ========================  ==================

The two-channel ratio falls by 2.9 points, with full load lower too, so the ratio is not
bought by raising full load. The ADC capture, input FIFO and sequencer with their trees,
and the ten sequencer flops that left the free-running root, take 0.47 mW from the
two-channel figure (run 15). Idle power misses its target by 0.043 mW: the ADC side's 20
new gates and the ADC and host balance buffers run in idle, and three attempts at the
free-running logic (run 15) did not bring it back within 1.925 mW on a layout that met
the other targets. The design review (Release 1.3 power plan) lists six faults found in
the plan, each with the test or run that covers it. From a clean checkout of commit
``0828128`` with an empty ``build/``, at the pinned 8 layout threads, ``make signoff``
gave ``SIGNOFF PASS`` on ``signoff/dpp_chip.toml`` and passed every own check, and
``signoff run signoff/dpp_chip.toml --release`` on the same build gave ``SIGNOFF PASS``
under the release bars with nothing open. The run record is "Run 16: release 1.3", and
the console output is in ``runs/signoff_excerpt.txt`` at that commit; the file now holds
release 2.1's (run 25).

Building at release 2.1
-----------------------

The README described the build at release 2.1 as follows, with every make target of the
commit.

The project needs the installed EDA tools named in ``tools/README.rst``, the IHP SG13G2
PDK under ``$PDK_ROOT``, OpenROAD-flow-scripts under ``$FLOW_HOME`` for the platform
files, KLayout, and the sign-off command ``signoff``. Only ``SIGNOFF PASS`` from
``signoff`` counts as signed off. Layout stages run on 8 threads, the count at which
every recorded run was made, since the placer and router give another layout at
another count.

==============================  ===========================================================
Command                         What it does
==============================  ===========================================================
``make ci``                     The test command: functional sign-off checks of all four
                                configurations, the ADC capture, history, divider, event
                                FIFO and refit load tests, the model's cases, both parts'
                                flow through global placement at 150 MHz, the derivative's
                                floorplan self-test, equivalence, early checks of all four
``make sim``                    Every testbench run in the four-state simulator;
                                ``SIM_PERIOD=6.667`` runs them at the 150 MHz grade's clock
``make signoff-150``            Lock, design, bench, coverage and mutants of the 150 MHz
                                grade (``signoff/dpp_chip_150.toml``)
``make design-files``           Writes the design files of both parts and grades from
                                ``design.json`` and the part table of
                                ``scripts/design_files.py``, with each part's sign-off macro
                                list and layout settings
``PART=dpp_chip_s``             Any target below for Henfield-DPP S, in
                                ``build/dpp_chip_s/``; the default is ``dpp_chip``
``make check-power-150``        Power of the three workloads at the 150 MHz grade
``make finish``                 Synthesis, floorplan, placement, clock tree, routing, ECO
                                and the final database
``make gds``                    The final layout streamed with seal ring and fill
``make views``                  Hand-off views of the final layout into ``build/handoff/``
``make checks``                 The project's own target checks on the final layout
``make signoff``                Both parts, each from a clean rebuild to GDS (side by
                                side), then ``signoff`` on both grades and ``make checks``,
                                one part's sign-off runs at a time;
                                ``SIGNOFF_FLAGS=--release`` signs off under the release bars
``make unit-slack``             Worst setup slack by unit and clock-gate group on the placed
                                design at the slow corner
``make model-check``            The model writes the cases again, and they must equal the
                                committed ones
``make cell-report``            Placed cells by origin, rebuffers, the scan enable and reset
                                trees, and hold cells by endpoint and gate depth
``make extra-drc``              The kit's extra DRC rules on the final layout, outside
                                ``make signoff``
``make check-adc-capture``      The ADC capture logic alone against its bus pins, with the
                                channel enables changing at every phase
``make check-history-unit``     The history alone with the kit's SRAM model, its refit sums
                                and counts against the samples written, with refits
                                cancelled in every cycle of a read
``make check-divider-unit``     The refit divider alone against the reference quotient,
                                with queued and cancelled jobs and the cycles per job
``make check-event-fifo-unit``  The event FIFO alone with the kit's SRAM model, clocked at
                                6.666 and 25 ns: words in order through a full FIFO, link
                                resets and their drain, outputs known from the first read
                                edge, and every register at its reset value during a reset
``make check-refit-load``       The chip at its pins with eight refits of 128 words started
                                in one frame at the shortest blanking, six times, at both
                                grades' periods; events and slopes against the generator's
                                case, and the least margin from refit result to blanking end
``make check-selftests``        Each own check against an input that it must fail, among
                                them the four benches above on a changed copy of the RTL
``make verilator-units``        The four benches above built and run in Verilator
==============================  ===========================================================

Documents at release 2.1
------------------------

The Henfield-DPP interface document specifies the pins, registers, packets and the
bit-exact processing, and the Henfield-DPP specification the units, pipeline, clocks and
memories. The floorplan document derives the outline, the macro places, the core clock
trunk and the supply grid, the pad and supply map lists the ring, and the stream-out
document the seal ring and fill. The integration notes describe the hand-off views,
supplies, clocks, pin timing and the scan procedure, and the power and IR document the
three workloads. The design review keeps the faults found in the plan with the test
that covers each. Runs that decided something have a record in ``runs/``, with the
table of all runs there. Tool versions, and which tool runs each step, are in
``tools/README.rst``.
