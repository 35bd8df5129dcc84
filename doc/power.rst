Power, IR drop and current density
==================================

The core of both parts runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. This
document reports Henfield-DPP (``dpp_chip``) and Henfield-DPP S (``dpp_chip_s``), each at
both grades (``clk_core`` at 120 and 150 MHz) on its one layout. The sign-off power and
static IR drop and the three workloads at the typical corner are those of release 2.2
(commit ``fa1fce8``, run 27), whose full-load run loads the link at one event per pulse.
The workloads at the slow and fast corners, with glitches, the current density of the core
grid at the highest power and the output current of the I/O supply pads were measured on
release 2.1's layouts (commit ``bd432d1``, run 26, "Run 26: power, current density, timed
simulation and densities of release 2.1") and not again on release 2.2's; their sections
say so. Every figure names the run that made it.

How the figures are made
------------------------

Every analysis reads the final routed netlist and the parasitics extracted from the
layout. Each figure carries one of these marks:

====  ======================================================================================
Mark  Basis
====  ======================================================================================
M1    ``scripts/power_ratios.py`` at the typical corner (``make check-power``,
      ``check-power-150``): one simulation of the final netlist per workload without cell
      delays, its activity over the bench's measurement window, and the timer's power report
      with the typical Liberty of cells, pads and SRAMs and the typical SPEF.
M2    A sign-off check on the same layout: power from the ``power`` check (its own
      extraction and simulation, activity over the whole full-load run), drop from ``ir``.
M3    The same dumps as M1 reported at the slow, typical and fast corners, each with that
      corner's Liberty of cells, pads and SRAMs and that corner's SPEF
      (``make power-corners``, ``power-corners-150``). Its typical rows equal M1's.
M4    Activity from the timed simulation of the final netlist at the typical corner
      (SDF with cell and wire delays; ``make timed-typ``), glitches included, reported at
      the typical corner (``make power-glitch``).
M5    The core grid solved at full load by ``make check-em`` (``analyze_power_grid
      -enable_em``), with each instance's power from the timer's report of M3 at that
      corner and the supplies fed at the VDD and VSS pad straps.
E1    SRAM and pad power: the kit's Liberty power tables driven by the simulated activity on
      their pins, and for the outputs the constraints' 10 pF board load. Nothing else
      checks these tables.
====  ======================================================================================

Standard-cell power (the sequential, combinational and clock groups) carries the mark of
its analysis; the SRAM and pad columns beside it are E1, and a total adds both.

Workloads
~~~~~~~~~

=============  ========================================  ====================  ===================  ===================
Workload       Activity                                  Bench run             Window at 120 MHz    Window at 150 MHz
                                                                               (ns)                 (ns)
=============  ========================================  ====================  ===================  ===================
Full load      Eight channels at the rate the link       ``test=workload``     30,094 to 280,100    24,750 to 224,798
               drains, fastest resets, refit bursts,
               ``host_evt_ready`` high; in release 2.2
               a step every 16 samples on each channel
Two-channel    Channels 0 and 4 at the full-load count   ``test=two_channel``  30,081 to 280,106    24,770 to 224,806
               and reset rates
Idle           All channels disabled by configuration,   ``test=idle``         6,292 to 92,967      5,633 to 74,967
               ``clk_adc`` running
=============  ========================================  ====================  ===================  ===================

Corners
~~~~~~~

======  ===================================  ======================================  ===================================
Corner  Standard cells                       Pads                                    SRAMs
======  ===================================  ======================================  ===================================
slow    ``sg13g2_stdcell_slow_1p08V_125C``   ``sg13g2_io_slow_1p08V_3p0V_125C``      ``*_slow_1p08V_125C``
typ     ``sg13g2_stdcell_typ_1p20V_25C``     ``sg13g2_io_typ_1p2V_3p3V_25C``         ``*_typ_1p20V_25C``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``   ``sg13g2_io_fast_1p32V_3p6V_m40C``      ``*_fast_1p32V_m55C``
======  ===================================  ======================================  ===================================

The kit's fast SRAM Liberty is at -55 C where the cells and pads are at -40 C, and the kit
has no fast-process corner at 125 C, so the largest leakage that silicon can show is in
none of the three.

Power at every corner
---------------------

Measured on release 2.1's layouts (run 26), not on release 2.2's.

All figures are in mW, from run 26 (M3; SRAMs and pads E1). The ratio is standard-cell
power over full load at the same corner. Internal, switching and leakage split the
standard-cell power, and so do the sequential, combinational and clock groups. Every pin
of every report took its activity from the dump. The reports with each group split into
internal, switching and leakage power are ``runs/power/corners_*.txt``.

Henfield-DPP at 120 MHz (``make PART=dpp_chip power-corners``):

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

Henfield-DPP S at 120 MHz (``make PART=dpp_chip_s power-corners``):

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

Henfield-DPP at 150 MHz (``make PART=dpp_chip power-corners-150``):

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

Henfield-DPP S at 150 MHz (``make PART=dpp_chip_s power-corners-150``):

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

The specification judges its power limits at the typical corner: two-channel standard-cell
power at most 35% and idle at most 15% of full load. Both parts meet them at both grades
there, and no ratio exceeds its limit at the slow or fast corner either: two-channel
stays between 30.6% and 30.9%, idle between 5.9% and 6.4%. The ratios hold because
nearly all standard-cell power is dynamic and scales alike in every workload, close to
the square of the supply (0.81 from typical to slow, 1.21 to fast). Leakage is the one
part that does not follow the activity. It rises from 0.008 mW at the typical corner to
0.036 mW at 125 C, 2.5% of idle power at the slow corner. For the idle ratio of
``dpp_chip`` at 120 MHz to reach 15% at the slow corner, leakage would have to be about
2.4 mW, 68 times what the slow Liberty gives (``sg13g2_dfrbp_1`` leaks 2.63 nW at the
slow corner, 0.57 nW typical and 1.16 nW fast).

The highest total of any corner and grade is ``dpp_chip`` at 150 MHz, full load, at the
fast corner. It sets the current of the grid analysis below:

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

Standard cells and SRAMs draw 44.209 mW from VDD at 1.32 V, 33.5 mA on average. The
report does not split pad power between VDD and IOVDD. Henfield-DPP S at the same grade
and corner comes next at 57.730 mW.

Power with glitches
-------------------

Measured on release 2.1's layouts (run 26), not on release 2.2's.

The power analyses above take their activity from simulations without cell delays, in
which no glitch can occur. The timed simulation of run 26 runs the same bench on the final
netlist with the typical corner's cell and wire delays from its SDF and dumps the same
windows (M4). At the typical corner and 120 MHz, in mW:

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

Glitches add 23% to full-load standard-cell power (6.27 mW on ``dpp_chip``, 6.24 mW on
the derivative) and 11% to 12% to two-channel; idle does not change, since no data moves
through the datapath. The combinational group rises by 44% at full load and the
sequential group by 25%, which is internal power of the flops whose data pins see the
glitches. The clock group, the SRAMs and the pads stay within 0.3%, since the clock trees
do not glitch and the pad outputs and SRAM inputs come from flops. The ratios fall with
glitches, because glitches add most where the datapath works hardest:

==============  ===========  ==========  =====  =====
Part            Workload     Zero-delay  Timed  Limit
==============  ===========  ==========  =====  =====
dpp_chip        two-channel  30.8%       27.8%  35%
dpp_chip        idle         6.1%        5.0%   15%
dpp_chip_s      two-channel  30.9%       28.0%  35%
dpp_chip_s      idle         6.4%        5.1%   15%
==============  ===========  ==========  =====  =====

No ratio exceeds its limit with glitches. By unit, on ``dpp_chip`` at full load (the same
report with the unit breakdown, against the unit table of ``check-power``):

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

The shaper gives 73% of the rise. Each pole subtracts a shifted copy of its state, adds
the shifted input over a 33-bit carry chain and saturates the result, and that result
drives the data pins of all eight channel banks, 256 flops a pole, of which one bank is
clocked. Every glitch of the sum thus reaches 256 flop data pins, which is the likely
reason why the sequential group rises with the combinational one; it was not confirmed
cell by cell. Holding the unclocked banks' data pins still (operand isolation) or registering the
sum ahead of the banks would cut this, at the cost of gates or a pipeline stage; neither
was tried, the layout stays as released, and the figure is listed. How many glitches survive depends on how the simulator filters a pulse shorter
than a cell's delay, and the timer counts every transition of the dump as a full swing,
so the glitch figures carry an error that was not estimated. Timed dumps exist only at
the typical corner and 120 MHz. If glitches added the same 23% at the fast corner and
150 MHz, the highest total would be about 68.4 mW (standard cells about 50.2 mW); that
figure is an estimate.

Sign-off power and IR drop
--------------------------

The sign-off ``power`` check reports the full-load power of each configuration, and the
``ir`` check solves the static drop of each core rail at that power with ideal supplies
at the rail's pin shapes on TopMetal2 at the pads (VDD at 10 shapes, five on the bond
pads and five on the pad straps; VSS at 7, since the straps of its three south and north
pads are drawn on TopMetal1 and the check feeds a rail on the highest layer of its pins
only). The pads' own current is left out. The IR target is 2% static drop per rail at
1.25 times full-load power; static drop is linear in current, so the check runs at full
load against 2% / 1.25 = 1.6%, which the sign-off limits hold as ``ir_drop_pct``.

==============  =====  ===========================  =====================  =====  ===
Part            Grade  Full-load power, sign-off    Worst drop, VDD / VSS  Limit  Run
                       (mW, M2)                     (M2)
==============  =====  ===========================  =====================  =====  ===
``dpp_chip``    120    38.298                       0.189% / 0.198%        1.6%   27
``dpp_chip``    150    44.079                       0.231% / 0.240%        1.6%   27
Henfield-DPP S  120    38.082                       0.159% / 0.233%        1.6%   27
Henfield-DPP S  150    43.836                       0.192% / 0.282%        1.6%   27
==============  =====  ===========================  =====================  =====  ===

Release 2.2's three workloads at the typical corner (M1, E1; ``runs/power/27_*``):

==============  =====  =========  ==========  ===========  ===========  ==============================
Part            Grade  Workload   Cells (mW)  SRAMs (mW)   Pads (mW)    Share of full load, limit
==============  =====  =========  ==========  ===========  ===========  ==============================
``dpp_chip``    120    full load  27.258      1.525        11.947       plan 26.8 mW, missed
``dpp_chip``    120    two-chan.  9.000       0.330        3.247        33.02%, 33.0% missed (35%)
``dpp_chip``    120    idle       1.733       0.002        0.046        6.4%, 15% and 1.75 mW
``dpp_chip``    150    full load  33.899      1.884        11.820       plan 33.5 mW, missed
``dpp_chip``    150    two-chan.  11.179      0.412        4.024        33.0%, 35%
``dpp_chip``    150    idle       2.097       0.002        0.057        6.2%, 15%
Henfield-DPP S  120    full load  27.085      1.470        11.943       ceiling 27.227 mW
Henfield-DPP S  120    two-chan.  9.003       0.321        3.246        33.24%, 33.0% missed (35%)
Henfield-DPP S  120    idle       1.835       0.001        0.043        6.8%, 15%; 1.75 mW missed
Henfield-DPP S  150    full load  33.693      1.816        11.816       ceiling 33.876 mW
Henfield-DPP S  150    two-chan.  11.197      0.403        4.022        33.2%, 35%
Henfield-DPP S  150    idle       2.236       0.001        0.053        6.6%, 15%
==============  =====  =========  ==========  ===========  ===========  ==============================

Against release 2.1 the full-load run gives each channel 2.6 times as many steps, so that
the link stays full at one event per pulse; the two-channel run keeps that channel rate,
and its shaper power rose by about 0.5 mW, which lifts its share above the 120 MHz target
of 33.0% on both parts (design review, Release 2.2 change, F4). Henfield-DPP S's idle power
rose by 0.145 mW with its new layout's clock root and trunk (F5).

The sign-off power check and M1 differ in their time window, their extraction and their
simulator (for ``dpp_chip`` at 120 MHz M1 gives 40.939 mW in total), and the difference
was not broken down. The derivative's drop is higher than ``dpp_chip``'s, against the
plan's expectation; the design review's "Derivative plan" (D8) gives the cause.

Current density of the core grid
--------------------------------

Measured on release 2.1's layouts (run 26), not on release 2.2's.

The floorplan document's "Current density" section gives the limits, the method and
the check (``make check-em``, M5). Run 26 solved both parts' grids at the highest power
of the corner tables, full load at the fast corner and 150 MHz, with each instance's power
from the timer's report and the supplies fed at the five pad straps of each net. Every
wire piece and via array is far within the technology LEF's DC average limit:

===================================  =====================  =====================
Figure (fast corner, 150 MHz, M5)    ``dpp_chip``           Henfield-DPP S
===================================  =====================  =====================
Power on the core grid               44.209 mW (33.49 mA)   43.013 mW (32.59 mA)
Worst ratio, TopMetal2               0.051                  0.062
Worst ratio, TopMetal1               0.035                  0.046
Worst ratio, Metal1 to Metal5        0.035 (Metal5)         0.031 (Metal5)
Worst ratio, any via layer           0.044 (TopVia1)        0.030 (TopVia2)
VDD drop, worst and average          5.835 mV, 1.704 mV     8.835 mV, 1.545 mV
VSS drop, worst and average          4.856 mV, 1.405 mV     4.810 mV, 1.538 mV
===================================  =====================  =====================

Worst ratio of current to the DC limit on each layer, with its net and place (x, y in um):

=========  ================================  ================================
Layer      ``dpp_chip``                      Henfield-DPP S
=========  ================================  ================================
Metal1     0.023 VDD (827.88, 933.66)        0.030 VDD (1247.88, 1417.50)
Via1       0.018 VDD (1307.88, 1168.02)      0.019 VDD (947.88, 835.38)
Metal2     0.013 VDD (827.88, 933.66)        0.016 VDD (1247.88, 1417.50)
Via2       0.018 VDD (1307.88, 1168.02)      0.019 VDD (947.88, 835.38)
Metal3     0.008 VDD (827.88, 933.66)        0.011 VDD (1247.88, 1417.50)
Via3       0.018 VDD (1307.88, 1168.02)      0.019 VDD (947.88, 835.38)
Metal4     0.015 VDD (1185.86, 2043.63)      0.009 VDD (1129.65, 1919.49)
Via4       0.018 VDD (1307.88, 1168.02)      0.019 VDD (947.88, 835.38)
Metal5     0.035 VDD (1186.93, 2066.13)      0.031 VDD (948.81, 835.38)
TopVia1    0.044 VDD (1187.88, 2066.13)      0.029 VDD (1127.88, 1941.99)
TopMetal1  0.035 VSS (1277.88, 356.36)       0.046 VSS (1217.88, 356.36)
TopVia2    0.029 VDD (2116.56, 815.88)       0.030 VDD (332.88, 959.88)
TopMetal2  0.051 VDD (1182.00, 316.81)       0.062 VDD (1124.00, 316.81)
=========  ================================  ================================

The worst piece on both parts is the 10 um TopMetal2 strap of the south VDD pad
(``gen_core_supply[1].u_vdd``, at x 1,182 um on ``dpp_chip`` and 1,124 um on the
derivative): 8.18 mA and 9.87 mA against 160 mA. No segment is over its limit, so the grid
needs no change. With glitch activity the currents would rise by about the 23% that
glitches add at the typical corner, to a worst ratio near 0.08. The per-layer tables are
``runs/power/em_dpp_chip_fast_150.txt`` and ``em_dpp_chip_s_fast_150.txt``. The drops of
this analysis are up to 3.5 times those of the sign-off ``ir`` check; the two differ in
corner, activity, feed points (five straps against ten shapes) and solver, and were not
reconciled.

I/O supplies
------------

Measured on release 2.1's layouts (run 26), not on release 2.2's.

Both parts have the same pad order. ``make io-supply`` (run 26) counts each host
output's edges in the full-load dump, takes the average current into the 10 pF board load
at IOVDD (3.6 V at the fast corner) as C x V x f, and shares each output among the nearest
supply pads of the net on either side along the ring. The worst case toggles every
output on every ``clk_host`` edge. Currents in mA, ``dpp_chip`` (the derivative's differ
by less than 0.05 mA):

=============================  ==========  =========  ==========
Supply pad                     Position    Full load  Worst case
=============================  ==========  =========  ==========
``gen_io_supply[2].u_iovdd``   South 20    1.45       3.49
``gen_io_supply[3].u_iovdd``   East 20     1.11       2.99
``gen_io_supply[2].u_iovss``   East 1      2.05       4.99
``gen_io_supply[8].u_iovss``   North 20    0.52       1.49
=============================  ==========  =========  ==========

The other fourteen I/O supply pads carry no output current in this model, and the ring's
rails carry 0.2% of what the LEF allows them. The kit's I/O documentation gives the
drivers' strength (30 mA nominal, up to 47.8 mA at the fast corner) but no current limit
for a supply pad or an I/O cell, so these currents are not judged against a limit: the
I/O supplies are not analysed for electromigration. Signal-net electromigration is not
judged either, because neither the technology LEF nor the kit's documents give an RMS or
peak limit. Peak current while the bus switches, the pads' own current and the input
pads are not modelled.

What these analyses leave out
-----------------------------

* Corners: the fast-process corner at 125 C has no Liberty in the kit. Each corner reports
  the same zero-delay activity, so the corners differ in their power tables and
  parasitics, not in glitches or in activity that changes with slew.
* Glitches: measured at the typical corner and 120 MHz only.
* Pads: their power is not split between VDD and IOVDD, and bond pads, pad fillers and
  corner cells have no power model. The grid analyses leave the pads' small VDD share
  out.
* Supply transients: no dynamic drop, peak current or supply ramp is analysed, and no
  package or bond-wire model exists.
* The grid was sized before layout for 80 mW spread evenly over the core, as derived in
  the floorplan and power grid document (IR drop).
