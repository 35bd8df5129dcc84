Power at every corner and with glitch activity
==============================================

Both parts of release 2.1 were measured on their released layouts at both grades and at
the slow, typical and fast corners. Each workload (full load, two-channel, idle) was
simulated once per part and grade on the final netlist without cell delays, as
``make check-power`` does, and its dump was kept. Each dump was then reported in sta
with that corner's Liberty of the standard cells, pads and SRAMs and that corner's SPEF
from the layout. The build folder is a copy of the release build, so the final
netlists and SPEF files are the release's. No layout was rebuilt.

The corners pair their views as the layout's timing views do:

======  ===================  ========================  ===================  ===================
Corner  Standard cells       Pads                      SRAMs                SPEF
======  ===================  ========================  ===================  ===================
slow    ``slow_1p08V_125C``  ``slow_1p08V_3p0V_125C``  ``slow_1p08V_125C``  ``final_slow.spef``
typ     ``typ_1p20V_25C``    ``typ_1p2V_3p3V_25C``     ``typ_1p20V_25C``    ``final_typ.spef``
fast    ``fast_1p32V_m40C``  ``fast_1p32V_3p6V_m40C``  ``fast_1p32V_m55C``  ``final_fast.spef``
======  ===================  ========================  ===================  ===================

Note that the kit's fast SRAM Liberty is at -55 C while the fast cells and pads are at
-40 C. The kit has no fast-process corner at 125 C, so the highest leakage that silicon
can show is not covered by any of the three.

How to run it
-------------

=================================================  =====================================================
Target                                             Writes
=================================================  =====================================================
``make [PART=dpp_chip_s] power-corners``           ``build/[dpp_chip_s/]targets/power_corners.txt``,
                                                   dumps and sta logs in ``targets/power_corners/``
``make [PART=dpp_chip_s] power-corners-150``       ``targets/power_corners_150.txt``, the bench at the
                                                   150 MHz periods and the 150 MHz constraints
``make [PART=dpp_chip_s] power-glitch``            ``targets/power_glitch.txt``, the dumps in
                                                   ``TIMED_VCD_DIR`` (``build/timed/typ_120`` by default,
                                                   plain or gzipped) at the typical corner, set against
                                                   the zero-delay run of ``power-corners``
``make [PART=dpp_chip_s] power-corners-selftest``  the self-test of the new checks
=================================================  =====================================================

The targets are outside CI. They read the final netlist and SPEF files without the
layout's stamps, because in this build the stamps of dpp_chip's floorplan and global
route no longer match their inputs (see What was not checked), and a target that
depends on ``finish`` would start the layout again. ``power-glitch`` needs a finished
``power-corners`` of the same part. The timed simulation's target ``timed-typ`` writes
the dumps that it reads, and it becomes the prerequisite of ``power-glitch`` once both
are merged.

``scripts/power_ratios.py`` takes ``--corners``, ``--spef`` with ``{corner}`` in the
path, ``--vcd-dir`` to report dumps made elsewhere instead of simulating, ``--against``
for the comparison with a zero-delay run and ``--input-self-test``. A run fails if
fewer than 95% of the pins take their activity from a dump, if a corner's Liberty or
SPEF is missing, if a row of the sta report cannot be read, if the groups of a report
do not add up to its Total row, or if a dump's window is more than 1% of its length
away from the reference's. Without ``--corners`` it writes the table of
``check-power`` as before.

Results at 120 MHz
------------------

All figures are in mW. The ratio is standard-cell power over full load at the same
corner. Internal, switching and leakage split the standard-cell power, and so do the
sequential, combinational and clock groups. Each table is from the named target in the
copy of the release build, and every pin of every report took
its activity from the dump (100.0%).

Henfield-DPP, ``make PART=dpp_chip power-corners``:

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    16.153    6.649      0.0378   13.876      3.997          4.966  22.840     1.158  9.894   33.890  100.0%
slow    two-channel  4.797     2.156      0.0367   3.703       0.863          2.424  6.990      0.263  2.885   10.138  30.6%
slow    idle         0.877     0.483      0.0355   0.478       0.036          0.881  1.395      0.012  0.053   1.461   6.1%
typ     full load    19.279    7.940      0.0086   16.341      4.826          6.060  27.227     1.528  12.184  40.939  100.0%
typ     two-channel  5.813     2.567      0.0084   4.402       1.029          2.958  8.389      0.343  3.551   12.283  30.8%
typ     idle         1.092     0.566      0.0083   0.566       0.032          1.068  1.666      0.002  0.062   1.731   6.1%
fast    full load    23.457    9.331      0.0187   19.774      5.816          7.217  32.807     2.747  14.809  50.362  100.0%
fast    two-channel  7.040     3.006      0.0186   5.313       1.240          3.512  10.066     0.646  4.316   15.028  30.7%
fast    idle         1.316     0.651      0.0185   0.683       0.043          1.260  1.986      0.005  0.073   2.064   6.1%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Henfield-DPP S, ``make PART=dpp_chip_s power-corners``:

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    15.958    6.334      0.0373   13.853      3.702          4.773  22.329     1.107  9.873   33.309  100.0%
slow    two-channel  4.738     2.086      0.0362   3.707       0.796          2.358  6.861      0.252  2.874   9.986   30.7%
slow    idle         0.886     0.493      0.0349   0.479       0.027          0.908  1.414      0.007  0.036   1.457   6.3%
typ     full load    19.036    7.569      0.0085   16.314      4.478          5.821  26.613     1.473  12.161  40.247  100.0%
typ     two-channel  5.739     2.483      0.0083   4.406       0.948          2.876  8.231      0.335  3.539   12.105  30.9%
typ     idle         1.104     0.578      0.0082   0.568       0.022          1.101  1.690      0.001  0.044   1.735   6.4%
fast    full load    23.145    8.902      0.0185   19.743      5.397          6.925  32.065     2.533  14.782  49.379  100.0%
fast    two-channel  6.946     2.907      0.0184   5.318       1.140          3.414  9.871      0.591  4.303   14.765  30.8%
fast    idle         1.331     0.665      0.0183   0.685       0.030          1.299  2.015      0.003  0.054   2.071   6.3%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Results at 150 MHz
------------------

Henfield-DPP, ``make PART=dpp_chip power-corners-150``:

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    20.101    8.275      0.0378   17.262      4.982          6.170  28.414     1.418  9.855   39.687  100.0%
slow    two-channel  5.966     2.680      0.0367   4.604       1.075          3.004  8.683      0.327  3.639   12.649  30.6%
slow    idle         1.061     0.590      0.0355   0.568       0.042          1.077  1.686      0.012  0.066   1.765   5.9%
typ     full load    23.986    9.881      0.0086   20.329      6.018          7.530  33.876     1.879  12.136  47.890  100.0%
typ     two-channel  7.229     3.191      0.0084   5.477       1.285          3.667  10.428     0.430  4.481   15.338  30.8%
typ     idle         1.321     0.692      0.0083   0.676       0.040          1.306  2.021      0.002  0.077   2.100   6.0%
fast    full load    29.186    11.612     0.0187   24.599      7.251          8.967  40.817     3.392  14.750  58.958  100.0%
fast    two-channel  8.755     3.737      0.0186   6.610       1.547          4.354  12.511     0.808  5.445   18.764  30.7%
fast    idle         1.593     0.795      0.0185   0.815       0.052          1.539  2.407      0.005  0.091   2.502   5.9%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Henfield-DPP S, ``make PART=dpp_chip_s power-corners-150``:

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    19.858    7.878      0.0373   17.232      4.613          5.929  27.773     1.356  9.830   38.959  100.0%
slow    two-channel  5.895     2.594      0.0362   4.610       0.991          2.924  8.525      0.314  3.626   12.465  30.7%
slow    idle         1.075     0.603      0.0349   0.569       0.031          1.113  1.713      0.007  0.045   1.764   6.2%
typ     full load    23.684    9.413      0.0085   20.294      5.582          7.231  33.106     1.810  12.108  47.024  100.0%
typ     two-channel  7.138     3.088      0.0083   5.482       1.184          3.568  10.234     0.420  4.465   15.119  30.9%
typ     idle         1.339     0.707      0.0082   0.678       0.026          1.349  2.054      0.001  0.054   2.109   6.2%
fast    full load    28.798    11.071     0.0185   24.559      6.727          8.602  39.888     3.125  14.718  57.730  100.0%
fast    two-channel  8.640     3.615      0.0184   6.616       1.422          4.235  12.273     0.740  5.428   18.442  30.8%
fast    idle         1.614     0.814      0.0183   0.818       0.036          1.593  2.446      0.003  0.066   2.515   6.1%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

The same tables with each group split into internal, switching and leakage power, and
the windows, are in ``runs/power/corners_*.txt``, copied from the targets' output.

Ratios against the specification's limits
------------------------------------------

The specification judges its limits (two-channel 35%, idle 15% of full-load
standard-cell power) at the typical corner, and both parts meet them at both grades
there. No ratio exceeds its limit at any other corner either, so there is no corner
finding to explain. Across the three corners the two-channel ratio stays within 30.6%
to 30.9% and the idle ratio within 5.9% to 6.4%.

The ratios hold because nearly all standard-cell power is dynamic, and dynamic power
scales alike in every workload. From typical to slow the full-load standard-cell
power of dpp_chip at 120 MHz falls to 0.839 of its value and idle to 0.837, and from
typical to fast both rise to 1.205 and 1.192, close to the supply ratios squared
(0.81 and 1.21). Leakage is the one part that does not follow the activity. It rises
from 0.0083 mW at the typical corner to 0.0355 mW at 125 C in idle, which is 2.5% of
idle power at the slow corner. For the idle ratio of dpp_chip at 120 MHz to reach 15%
at the slow corner, leakage would have to be about 2.4 mW, 68 times what the slow
Liberty gives. The cells' Liberty confirms the scale (``sg13g2_dfrbp_1`` leaks 2.63 nW
at the slow corner, 0.57 nW typical and 1.16 nW fast).

Highest total
-------------

The highest total of standard cells, SRAMs and pads is Henfield-DPP at 150 MHz, full
load, at the fast corner (1.32 V, -40 C cells and pads, -55 C SRAMs), from
``make PART=dpp_chip power-corners-150``:

===========================  ==========
Part of the total            Power (mW)
===========================  ==========
Standard cells, internal     29.186
Standard cells, switching    11.612
Standard cells, leakage      0.019
Standard cells               40.817
(sequential)                 24.599
(combinational)              7.251
(clock)                      8.967
SRAMs                        3.392
Pads                         14.750
Total                        58.958
===========================  ==========

Standard cells and SRAMs draw 44.209 mW from VDD at 1.32 V, which is 33.5 mA on
average. The report does not split pad power between VDD and IOVDD (3.6 V at this
corner). Henfield-DPP S at the same grade and corner comes next at 57.730 mW. The
largest figure at 125 C is Henfield-DPP at 150 MHz on the slow corner, 39.687 mW
(standard cells 28.414, SRAMs 1.418, pads 9.855). From typical to fast the SRAM power
rises to 1.81 times its value where the cells rise to 1.20 times, so the SRAM's fast
Liberty at -55 C weighs more in the fast total than the supply alone would give.

Typical corner unchanged
------------------------

The typical corner gives the same figures as ``check-power`` did before the change.
Before the change, the released ``scripts/power_ratios.py`` was run with the commands
of ``check-power`` and ``check-power-150`` (with ``--keep-vcd`` and its own work
folder) on the same build. The typical rows of ``power-corners`` equal them:

==============  =====  ===========  ================  ================  ===============  ===============
Part            Grade  Workload     Std cells before  Std cells after   SRAMs and pads   Ratio
                                    (mW)              (mW)              before = after
==============  =====  ===========  ================  ================  ===============  ===============
dpp_chip        120    full load    27.227            27.227            1.528, 12.184    100.0%
dpp_chip        120    two-channel  8.389             8.389             0.343, 3.551     30.8%
dpp_chip        120    idle         1.666             1.666             0.002, 0.062     6.1%
dpp_chip        150    full load    33.876            33.876            1.879, 12.136    100.0%
dpp_chip        150    two-channel  10.428            10.428            0.430, 4.481     30.8%
dpp_chip        150    idle         2.021             2.021             0.002, 0.077     6.0%
dpp_chip_s      120    full load    26.613            26.613            1.473, 12.161    100.0%
dpp_chip_s      120    two-channel  8.231             8.231             0.335, 3.539     30.9%
dpp_chip_s      120    idle         1.690             1.690             0.001, 0.044     6.4%
dpp_chip_s      150    full load    33.106            33.106            1.810, 12.108    100.0%
dpp_chip_s      150    two-channel  10.234            10.234            0.420, 4.465     30.9%
dpp_chip_s      150    idle         2.054             2.054             0.001, 0.054     6.2%
==============  =====  ===========  ================  ================  ===============  ===============

These also equal the records of release 2.0 at both grades (``runs/power/22_*``) and of
Henfield-DPP S (``runs/power/24_*``). After the change, ``check-power`` writes the same
table byte for byte, with its unit breakdown, on dpp_chip (its script command) and on
the derivative (``make PART=dpp_chip_s check-power``) at 120 MHz. It was not run again
at 150 MHz.

Glitch activity
---------------

The timed simulation runs the final netlist with the typical corner's delays from its
SDF and dumps the same windows as the zero-delay runs (the bench logs of both give
30094 to 280100 ns at full load, 30081 to 280106 ns two-channel and 6292 to 92967 ns
idle). Its gzipped dumps of 120 MHz, written at 12:10 to 12:19 UTC by ``make timed`` in another copy of the release build,
were copied unchanged (compared byte for byte) into ``build/timed/typ_120`` and
``build/dpp_chip_s/timed/typ_120`` of this build, where ``power-glitch`` looks by
default, because the timed simulation was rewriting them while they were first read.
``make PART=dpp_chip power-glitch`` and ``make PART=dpp_chip_s power-glitch`` then
reported them at the typical corner against the zero-delay run of ``power-corners``.
Every pin took its activity from the timed dumps (100.0%). Figures are in mW:

===========  =========================  ===============  ==========  ======  =================  ============  ======
Workload     Group                      DPP, zero-delay  DPP, timed  Change  DPP S, zero-delay  DPP S, timed  Change
===========  =========================  ===============  ==========  ======  =================  ============  ======
full load    Sequential                 16.341           20.467      +25.2%  16.314             20.497        +25.6%
             Combinational              4.826            6.956       +44.1%  4.478              6.530         +45.8%
             Clock                      6.060            6.072       +0.2%   5.821              5.826         +0.1%
             Standard cells, internal   19.278           24.178      +25.4%  19.036             23.973        +25.9%
             Standard cells, switching  7.940            9.308       +17.2%  7.569              8.872         +17.2%
             Standard cells, leakage    0.009            0.009       0.0%    0.008              0.008         0.0%
             Standard cells             27.227           33.495      +23.0%  26.613             32.853        +23.4%
             SRAM                       1.528            1.523       -0.3%   1.473              1.468         -0.3%
             Pads                       12.184           12.184      0.0%    12.161             12.161        0.0%
             Total                      40.939           47.201      +15.3%  40.247             46.482        +15.5%
two-channel  Sequential                 4.402            5.021       +14.1%  4.406              5.088         +15.5%
             Combinational              1.029            1.342       +30.4%  0.948              1.251         +31.9%
             Clock                      2.958            2.959       0.0%    2.876              2.876         0.0%
             Standard cells, internal   5.813            6.560       +12.8%  5.739              6.538         +13.9%
             Standard cells, switching  2.567            2.754       +7.3%   2.483              2.669         +7.5%
             Standard cells, leakage    0.008            0.008       0.0%    0.008              0.008         0.0%
             Standard cells             8.389            9.323       +11.1%  8.231              9.215         +12.0%
             SRAM                       0.343            0.343       0.0%    0.335              0.335         +0.1%
             Pads                       3.551            3.551       0.0%    3.539              3.546         +0.2%
             Total                      12.283           13.217      +7.6%   12.105             13.096        +8.2%
idle         Sequential                 0.566            0.566       0.0%    0.568              0.568         0.0%
             Combinational              0.032            0.032       0.0%    0.022              0.022         +0.7%
             Clock                      1.068            1.068       0.0%    1.100              1.100         0.0%
             Standard cells, internal   1.092            1.092       0.0%    1.104              1.104         0.0%
             Standard cells, switching  0.566            0.566       0.0%    0.578              0.578         0.0%
             Standard cells, leakage    0.008            0.008       0.0%    0.008              0.008         0.0%
             Standard cells             1.666            1.667       0.0%    1.690              1.690         0.0%
             SRAM                       0.002            0.002       0.0%    0.001              0.001         0.0%
             Pads                       0.062            0.062       0.0%    0.044              0.044         0.0%
             Total                      1.731            1.731       0.0%    1.735              1.735         0.0%
===========  =========================  ===============  ==========  ======  =================  ============  ======

The ratios of standard-cell power over full load fall with glitch activity, because
glitches add most where the datapath works hardest:

==============  ===========  ==========  =====  =====
Part            Workload     Zero-delay  Timed  Limit
==============  ===========  ==========  =====  =====
dpp_chip        two-channel  30.8%       27.8%  35%
dpp_chip        idle         6.1%        5.0%   15%
dpp_chip_s      two-channel  30.9%       28.0%  35%
dpp_chip_s      idle         6.4%        5.1%   15%
==============  ===========  ==========  =====  =====

Glitches add 23% to the standard-cell power at full load (6.27 mW on dpp_chip, 6.24 mW
on the derivative) and 11% to 12% two-channel. Idle does not change, because no data
moves through the datapath. The combinational group rises by 44% at full load, and the
sequential group by 25%, which is internal power of the flops whose data pins see the
glitches. The clock group, the SRAMs and the pads stay within 0.3%, since the clock
trees do not glitch and the pad outputs and SRAM inputs come from flops. By unit, the
shaper takes most of the rise. The table is from a run of the same command as
``power-glitch`` with ``--breakdown`` added (dpp_chip only, work folder
``build/targets/power_glitch_units``), set against the unit table of ``check-power``
at full load:

===============  ================  ===========  ===========
Unit             Zero-delay (mW)   Timed (mW)   Change (mW)
===============  ================  ===========  ===========
shaper           9.890             14.442       +4.552
repair cells     2.048             2.577        +0.529
peak             1.213             1.574        +0.361
differentiator   1.001             1.261        +0.260
baseline         2.515             2.734        +0.219
history          1.725             1.909        +0.184
sequencer        0.803             0.888        +0.085
all others       8.032             8.110        +0.078
Standard cells   27.227            33.495       +6.268
===============  ================  ===========  ===========

The shaper gives 73% of the glitch power. Each pole subtracts a shifted copy of the
state, adds the shifted input over a 33-bit carry chain and saturates the result, and
that result (``state_next`` in ``dpp_pole``) drives the data pins of all eight channel
banks, 256 flops per pole, while only one bank is clocked. Every glitch of the sum thus
reaches 256 flop data pins, which is the likely reason why the sequential group rises
with the combinational one. This was not confirmed cell by cell.

Note that the number of glitches that survive depends on how the simulator filters a
pulse shorter than a cell's delay, and that sta counts every transition of the dump as
a full swing, so the glitch figures are an estimate with an unknown error. The timed
runs' own timing checks reported violations only on the first flops of two-flop
synchronizers (22 on 8 instances at full load on dpp_chip), as their logs state.

The timed dumps exist only at the typical corner and 120 MHz. If glitches added the same
23% at the fast corner and 150 MHz, the highest total (see Highest total) would grow from 58.958 mW to
about 68.4 mW (standard cells about 50.2 mW). That figure is an estimate and was not
measured.

Self-tests
----------

``make PART=dpp_chip power-corners-selftest`` (41 s) and the same for dpp_chip_s (34 s)
passed with 12 passed and 0 failed. The self-test refuses a report without a Clock row,
a row with a figure that is not a number, groups that do not add up to the total, a
report with 94% of pins annotated, a missing slow Liberty, a missing fast SPEF, one SPEF
given for three corners, a folder without the dump and a dump without a time. It then
simulates the idle run, reports it (1.666 mW on dpp_chip, 100.0% annotated) and refuses
the same dump with every second net renamed::

   power: input self-test: half the nets missing from the dump: refused as expected:
   idle_half at typ (...idle_half.typ.power.log): only 50.6% of pins have activity from the dump

What was run
------------

All runs used at most four simulator or sta processes at once.

===================================================================================  =========  ============  =================
Command                                                                              Processes  Wall time     Result
===================================================================================  =========  ============  =================
Released script, ``check-power`` commands with ``--keep-vcd``, dpp_chip 120 and 150  2          396 s, 355 s  as released
The same, dpp_chip_s 120 and 150, beside the above                                   2          360 s, 380 s  as released
``make PART=dpp_chip power-corners``                                                 4          419 s         pass
``make PART=dpp_chip power-corners-150``                                             4          384 s         pass
``make PART=dpp_chip_s power-corners``                                               4          458 s         pass
``make PART=dpp_chip_s power-corners-150``                                           4          418 s         pass
``make PART=dpp_chip power-glitch TIMED_VCD_DIR=build/targets/power_corners``        3          334 s         pass, no change
``make PART=dpp_chip_s power-glitch`` on its own zero-delay dumps the same way       3          238 s         pass, no change
``check-power`` of dpp_chip as its script command with ``--jobs 1``                  1          456 s         table as before
``make PART=dpp_chip_s check-power``                                                 3          402 s         table as released
``make PART=dpp_chip power-glitch POWER_JOBS=2``                                     2          938 s         pass
``make PART=dpp_chip_s power-glitch POWER_JOBS=2``, beside the above                 2          900 s         pass
``power-glitch``'s command with ``--breakdown``, dpp_chip                            3          916 s         pass
``make PART=dpp_chip_s power-corners-selftest``                                      1          34 s          12 passed
``make PART=dpp_chip power-corners-selftest``                                        1          41 s          12 passed
``make PART=dpp_chip_s power-glitch TIMED_VCD_DIR=`` an empty folder                 0          2 s           fails as it must
``make PART=dpp_chip_s power-corners FINAL_DIR=`` a missing folder                   0          1 s           fails as it must
===================================================================================  =========  ============  =================

What was not checked
--------------------

* In this build, which is a copy of the release build, the content stamps of
  dpp_chip's ``floorplan`` and ``groute`` stages do not match their current inputs,
  while the derivative's stamps all match. ``make check-power`` for dpp_chip would
  therefore start the layout again from the floorplan, so it was run here as its plain
  script command instead. The cause of the mismatch was not traced.
* The fast-process corner at high temperature, where leakage is largest, has no
  Liberty in the kit and was not analysed.
* Activity is the same zero-delay dump at every corner, so the corners differ only in
  their power tables and parasitics, not in glitches or in slews that change the
  activity.
* A first ``power-glitch`` of the derivative was stopped after 30 s, because the timed
  simulation was rewriting its dumps while they were read (the full-load dump then
  ended at 81,107 ns). The figures above come from the copies described under Glitch
  activity.
* The pads' power is not split between VDD and IOVDD, and bond pads, pad fillers and
  corner cells have no power model and are left out as before.
