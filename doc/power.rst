Power, IR drop and current density
==================================

The core of both parts runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. This
document reports release 2.2 (commit ``fa1fce8``): Henfield-DPP (``dpp_chip``) and
Henfield-DPP S (``dpp_chip_s``), each at both grades (``clk_core`` at 120 and 150 MHz) on
its one layout, whose full-load run loads the link at one event per pulse. It gives the
three workloads at the slow, typical and fast corners, the same workloads with glitches at
the typical corner, the sign-off power and static IR drop, the current density of the core
grid at the highest power, and the output current of the I/O supply pads, all from run 27
("Run 27: release 2.2, layouts and recording builds of both parts"), except the glitch
breakdown by unit, which is from run 29 on the same layouts. Release 2.1's figures
(run 26) are named where a section compares with them. Every figure names the run that made it.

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

All figures are in mW, from run 27 on release 2.2's layouts (M3; SRAMs and pads E1). The ratio is standard-cell
power over full load at the same corner. Internal, switching and leakage split the
standard-cell power, and so do the sequential, combinational and clock groups. Every pin
of every report took its activity from the dump. The reports with each group split into
internal, switching and leakage power are ``runs/power/corners_*.txt``.

Henfield-DPP at 120 MHz (``make PART=dpp_chip power-corners``):

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    16.082    6.735      0.0382   13.726      4.143          4.985  22.854     1.155  9.699   33.707  100.0%
slow    two-channel  5.178     2.302      0.0373   3.998       1.052          2.468  7.517      0.253  2.637   10.407  32.9%
slow    idle         0.924     0.487      0.0359   0.480       0.042          0.925  1.447      0.012  0.038   1.498   6.3%
typ     full load    19.230    8.019      0.0087   16.188      4.996          6.074  27.258     1.525  11.947  40.729  100.0%
typ     two-channel  6.254     2.738      0.0085   4.732       1.260          3.009  9.000      0.330  3.247   12.577  33.0%
typ     idle         1.151     0.573      0.0084   0.570       0.039          1.124  1.733      0.002  0.046   1.781   6.4%
fast    full load    23.415    9.393      0.0189   19.590      6.014          7.223  32.827     2.745  14.525  50.095  100.0%
fast    two-channel  7.588     3.203      0.0188   5.717       1.520          3.572  10.810     0.621  3.948   15.379  32.9%
fast    idle         1.389     0.662      0.0187   0.688       0.053          1.329  2.069      0.005  0.056   2.130   6.3%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Henfield-DPP S at 120 MHz (``make PART=dpp_chip_s power-corners``):

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    16.103    6.555      0.0380   13.762      3.764          5.169  22.696     1.104  9.695   33.494  100.0%
slow    two-channel  5.209     2.266      0.0370   4.007       0.958          2.548  7.512      0.242  2.636   10.390  33.1%
slow    idle         0.966     0.530      0.0356   0.480       0.033          1.018  1.532      0.007  0.036   1.575   6.7%
typ     full load    19.243    7.833      0.0086   16.224      4.556          6.304  27.085     1.470  11.943  40.497  100.0%
typ     two-channel  6.292     2.703      0.0085   4.742       1.151          3.110  9.003      0.321  3.246   12.570  33.2%
typ     idle         1.204     0.623      0.0083   0.569       0.029          1.236  1.835      0.001  0.043   1.879   6.8%
fast    full load    23.403    9.213      0.0188   19.628      5.501          7.505  32.634     2.530  14.523  49.687  100.0%
fast    two-channel  7.630     3.171      0.0187   5.728       1.393          3.698  10.819     0.568  3.948   15.335  33.2%
fast    idle         1.454     0.718      0.0185   0.687       0.040          1.464  2.190      0.003  0.054   2.247   6.7%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Henfield-DPP at 150 MHz (``make PART=dpp_chip power-corners-150``):

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    20.001    8.380      0.0382   17.069      5.164          6.185  28.419     1.422  9.596   39.437  100.0%
slow    two-channel  6.434     2.859      0.0373   4.969       1.309          3.052  9.330      0.314  3.267   12.911  32.8%
slow    idle         1.117     0.593      0.0359   0.571       0.049          1.126  1.746      0.012  0.047   1.806   6.1%
typ     full load    23.912    9.978      0.0087   20.131      6.230          7.537  33.899     1.884  11.820  47.602  100.0%
typ     two-channel  7.771     3.400      0.0085   5.885       1.571          3.723  11.179     0.412  4.024   15.615  33.0%
typ     idle         1.392     0.697      0.0084   0.680       0.048          1.369  2.097      0.002  0.057   2.156   6.2%
fast    full load    29.116    11.688     0.0189   24.362      7.499          8.963  40.823     3.402  14.371  58.595  100.0%
fast    two-channel  9.429     3.978      0.0188   7.110       1.896          4.419  13.425     0.776  4.892   19.094  32.9%
fast    idle         1.679     0.805      0.0187   0.820       0.064          1.619  2.503      0.005  0.070   2.577   6.1%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

Henfield-DPP S at 150 MHz (``make PART=dpp_chip_s power-corners-150``):

======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
Corner  Workload     Internal  Switching  Leakage  Sequential  Combinational  Clock  Std cells  SRAMs  Pads    Total   Ratio
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======
slow    full load    20.034    8.158      0.0380   17.115      4.691          6.424  28.230     1.360  9.592   39.181  100.0%
slow    two-channel  6.480     2.820      0.0370   4.981       1.193          3.164  9.337      0.301  3.266   12.904  33.1%
slow    idle         1.174     0.651      0.0356   0.570       0.038          1.252  1.861      0.007  0.044   1.912   6.6%
typ     full load    23.936    9.748      0.0086   20.177      5.680          7.835  33.693     1.816  11.816  47.324  100.0%
typ     two-channel  7.825     3.363      0.0085   5.898       1.436          3.863  11.197     0.403  4.022   15.622  33.2%
typ     idle         1.463     0.765      0.0083   0.680       0.036          1.521  2.236      0.001  0.053   2.291   6.6%
fast    full load    29.111    11.465     0.0188   24.410      6.857          9.329  40.595     3.134  14.369  58.097  100.0%
fast    two-channel  9.490     3.946      0.0186   7.124       1.737          4.593  13.454     0.711  4.892   19.057  33.1%
fast    idle         1.767     0.882      0.0185   0.819       0.048          1.800  2.668      0.003  0.066   2.736   6.6%
======  ===========  ========  =========  =======  ==========  =============  =====  =========  =====  ======  ======  ======

The specification judges its power limits at the typical corner: two-channel standard-cell
power at most 35% and idle at most 15% of full load, and at 120 MHz 33.0% for two-channel.
The slow and fast corners move the ratios by 0.2 points at most: two-channel stays between
32.8% and 33.2%, idle between 6.1% and 6.8%, so no corner exceeds the requirement's limits
and none brings the 120 MHz shares under 33.0% (design review, F4). The ratios hold
because nearly all standard-cell power is dynamic and scales alike in every workload,
close to the square of the supply (0.81 from typical to slow, 1.21 to fast). Leakage is
the one part that does not follow the activity. It rises from 0.008 mW at the typical
corner to 0.036 mW at 125 C, 2.5% of idle power at the slow corner.

The highest total of any corner and grade is ``dpp_chip`` at 150 MHz, full load, at the
fast corner. It sets the current of the grid analysis below:

===========================  ==========
Part of the total            Power (mW)
===========================  ==========
Standard cells, internal     29.116
Standard cells, switching    11.688
Standard cells, leakage      0.019
Standard cells               40.823
(sequential)                 24.362
(combinational)              7.499
(clock)                      8.963
SRAMs                        3.402
Pads                         14.371
Total                        58.595
===========================  ==========

The report does not split pad power between VDD and IOVDD. Henfield-DPP S at the same
grade and corner comes next at 58.097 mW. Release 2.1's highest was 58.958 mW (run 26).

Power with glitches
-------------------

Release 2.2 (run 27, ``make power-glitch`` on each part's timed dumps at the typical corner
and 120 MHz; ``runs/power/glitch_*.txt``), in mW of standard cells:

==============  ===========  ==========  ======  ======  =========================
Part            Workload     Zero-delay  Timed   Change  Share, zero-delay / timed
==============  ===========  ==========  ======  ======  =========================
``dpp_chip``    full load    27.258      33.890  +24.3%  100% / 100%
``dpp_chip``    two-channel  9.000       10.383  +15.4%  33.0% / 30.6%
``dpp_chip``    idle         1.733       1.734   +0.1%   6.4% / 5.1%
Henfield-DPP S  full load    27.085      33.780  +24.7%  100% / 100%
Henfield-DPP S  two-channel  9.003       10.539  +17.1%  33.2% / 31.2%
Henfield-DPP S  idle         1.835       1.837   +0.1%   6.8% / 5.4%
==============  ===========  ==========  ======  ======  =========================

Glitches add about 24% at full load on both parts, and the two-channel shares fall under
33.0% with them. No ratio exceeds its limit with glitches.

The power analyses above take their activity from simulations without cell delays, in
which no glitch can occur. The timed simulation of run 27 runs the same bench on the final
netlist with the typical corner's cell and wire delays from its SDF and dumps the same
windows (M4). By group, at the typical corner and 120 MHz, in mW:

===========  =========================  ===============  ==========  ======  =================  ============  ======
Workload     Group                      DPP, zero-delay  DPP, timed  Change  DPP S, zero-delay  DPP S, timed  Change
===========  =========================  ===============  ==========  ======  =================  ============  ======
full load    Sequential                 16.188           20.678      +27.7%  16.225             20.832        +28.4%
             Combinational              4.996            7.136       +42.8%  4.556              6.643         +45.8%
             Clock                      6.074            6.075       +0.0%   6.304              6.305         +0.0%
             Standard cells, internal   19.230           24.477      +27.3%  19.243             24.578        +27.7%
             Standard cells, switching  8.019            9.404       +17.3%  7.833              9.194         +17.4%
             Standard cells, leakage    0.009            0.009       0.0%    0.009              0.009         0.0%
             Standard cells             27.258           33.890      +24.3%  27.085             33.780        +24.7%
             SRAM                       1.525            1.522       -0.2%   1.470              1.466         -0.2%
             Pads                       11.947           11.947      0.0%    11.943             11.943        0.0%
             Total                      40.729           47.358      +16.3%  40.497             47.189        +16.5%
two-channel  Sequential                 4.732            5.672       +19.9%  4.742              5.830         +23.0%
             Combinational              1.260            1.703       +35.2%  1.151              1.599         +38.9%
             Clock                      3.009            3.009       0.0%    3.110              3.110         0.0%
             Standard cells, internal   6.254            7.369       +17.8%  6.292              7.541         +19.9%
             Standard cells, switching  2.738            3.006       +9.8%   2.702              2.989         +10.6%
             Standard cells, leakage    0.009            0.009       0.0%    0.008              0.008         0.0%
             Standard cells             9.000            10.383      +15.4%  9.003              10.539        +17.1%
             SRAM                       0.330            0.331       +0.3%   0.321              0.322         +0.2%
             Pads                       3.247            3.247       0.0%    3.246              3.262         +0.5%
             Total                      12.577           13.961      +11.0%  12.570             14.123        +12.3%
idle         Sequential                 0.570            0.571       +0.2%   0.569              0.570         +0.2%
             Combinational              0.039            0.040       +1.8%   0.029              0.030         +2.1%
             Clock                      1.124            1.124       0.0%    1.236              1.236         0.0%
             Standard cells, internal   1.151            1.153       +0.1%   1.204              1.205         +0.1%
             Standard cells, switching  0.573            0.574       +0.1%   0.623              0.623         0.0%
             Standard cells, leakage    0.008            0.008       0.0%    0.008              0.008         0.0%
             Standard cells             1.733            1.734       +0.1%   1.835              1.837         +0.1%
             SRAM                       0.002            0.002       0.0%    0.001              0.001         0.0%
             Pads                       0.046            0.046       0.0%    0.043              0.043         0.0%
             Total                      1.781            1.782       +0.1%   1.879              1.881         +0.1%
===========  =========================  ===============  ==========  ======  =================  ============  ======

The combinational group rises by 43% and 46% at full load and the sequential group by 28%,
which is internal power of the flops whose data pins see the glitches. Idle does not
change, since no data moves through the datapath. The clock group, the SRAMs and the pads
stay within 0.5%, since the clock trees do not glitch and the pad outputs and SRAM inputs
come from flops. The ratios fall with glitches, because glitches add most where the
datapath works hardest.

By unit, at full load (run 29: the command of ``power-glitch`` with ``--breakdown`` added,
on each part, against the unit tables of run 27's ``check-power``,
``runs/power/27_release_2_2_120.txt`` and ``27_release_2_2_s_120.txt``; the timed tables
are ``runs/power/glitch_units_*``), in mW:

===============  ===============  ==========  ======  =================  ============  ======
Unit             DPP, zero-delay  DPP, timed  Change  DPP S, zero-delay  DPP S, timed  Change
===============  ===============  ==========  ======  =================  ============  ======
shaper           9.809            14.284      +4.475  9.656              14.401        +4.745
history          1.649            2.373       +0.724  1.768              2.245         +0.477
repair cells     2.155            2.690       +0.535  1.876              2.454         +0.578
peak             1.196            1.486       +0.290  1.190              1.495         +0.305
differentiator   1.017            1.292       +0.275  0.987              1.226         +0.239
baseline         2.550            2.731       +0.181  2.477              2.689         +0.212
sequencer        0.834            0.901       +0.067  0.891              0.958         +0.067
all others       8.048            8.133       +0.085  8.240              8.312         +0.072
Standard cells   27.258           33.890      +6.632  27.085             33.780        +6.695
===============  ===============  ==========  ======  =================  ============  ======

The shaper gives 67% and 71% of the rise. Each pole subtracts a shifted copy of its state, adds
the shifted input over a 33-bit carry chain and saturates the result, and that result
drives the data pins of all eight channel banks, 256 flops a pole, of which one bank is
clocked. Every glitch of the sum thus reaches 256 flop data pins, which is the likely
reason why the sequential group rises with the combinational one; it was not confirmed
cell by cell. Holding the unclocked banks' data pins still (operand isolation) or
registering the sum ahead of the banks would cut this, at the cost of gates or a pipeline
stage; neither was tried, the layout stays as released, and the figure is listed. The
history rises by 0.724 and 0.477 mW, against 0.184 mW on release 2.1's ``dpp_chip`` (run
26), under the full-load stimulus that now steps every channel every 16 samples; its cause
was not analysed. How many glitches survive depends on how the
simulator filters a pulse shorter than a cell's delay, and the timer counts every
transition of the dump as a full swing, so the glitch figures carry an error that was not
estimated. Timed dumps exist only at the typical corner and 120 MHz. If glitches added
the same 24.3% at the fast corner and 150 MHz, the highest total would be about 68.5 mW
(standard cells about 50.7 mW); that figure is an estimate.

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

The floorplan document's "Current density" section gives the limits, the method and
the check (``make check-em``, M5). Run 27 solved both parts' grids at the highest power
of the corner tables, full load at the fast corner and 150 MHz, with each instance's power
from the timer's report and the supplies fed at the five pad straps of each net. Every
wire piece and via array is far within the technology LEF's DC average limit:

===================================  =====================  =====================
Figure (fast corner, 150 MHz, M5)    ``dpp_chip``           Henfield-DPP S
===================================  =====================  =====================
Power on the core grid               44.225 mW (33.50 mA)   43.729 mW (33.13 mA)
Worst ratio, TopMetal2               0.052                  0.063
Worst ratio, TopMetal1               0.036                  0.046
Worst ratio, Metal1 to Metal5        0.037 (Metal5)         0.036 (Metal5)
Worst ratio, any via layer           0.043 (TopVia1)        0.031 (TopVia2)
VDD drop, worst and average          8.844 mV, 1.712 mV     5.695 mV, 1.577 mV
VSS drop, worst and average          4.805 mV, 1.413 mV     4.478 mV, 1.560 mV
===================================  =====================  =====================

Worst ratio of current to the DC limit on each layer, with its net and place (x, y in um):

=========  ================================  ================================
Layer      ``dpp_chip``                      Henfield-DPP S
=========  ================================  ================================
Metal1     0.033 VDD (827.88, 1349.46)       0.027 VDD (1067.88, 1251.18)
Via1       0.022 VDD (827.88, 1349.46)       0.022 VSS (1637.88, 665.28)
Metal2     0.018 VDD (827.88, 1349.46)       0.015 VDD (1067.88, 1251.18)
Via2       0.022 VDD (827.88, 1349.46)       0.022 VSS (1637.88, 665.28)
Metal3     0.012 VDD (827.88, 1349.46)       0.010 VDD (1067.88, 1251.18)
Via3       0.022 VDD (827.88, 1349.46)       0.022 VSS (1637.88, 665.28)
Metal4     0.015 VDD (1185.86, 2043.63)      0.010 VDD (1129.65, 1919.49)
Via4       0.022 VDD (827.88, 1349.46)       0.022 VSS (1637.88, 665.28)
Metal5     0.037 VDD (826.95, 1349.46)       0.036 VSS (1158.81, 824.04)
TopVia1    0.043 VDD (1187.88, 2066.13)      0.029 VDD (1127.88, 1941.99)
TopMetal1  0.036 VSS (1277.88, 356.36)       0.046 VSS (1217.88, 356.36)
TopVia2    0.029 VDD (2116.56, 815.88)       0.031 VDD (332.88, 959.88)
TopMetal2  0.052 VDD (1182.00, 316.81)       0.063 VDD (1124.00, 316.81)
=========  ================================  ================================

The worst piece on both parts is the 10 um TopMetal2 strap of the south VDD pad
(``gen_core_supply[1].u_vdd``, at x 1,182 um on ``dpp_chip`` and 1,124 um on the
derivative): 8.25 mA and 10.04 mA against 160 mA. No segment is over its limit, so the grid
needs no change. With glitch activity the currents would rise by about the 24% that
glitches add at the typical corner, to a worst ratio near 0.08. The per-layer tables are
``runs/power/em_dpp_chip_fast_150.txt`` and ``em_dpp_chip_s_fast_150.txt``. The drops of
this analysis are several times those of the sign-off ``ir`` check; the two differ in
corner, activity, feed points (five straps against ten shapes) and solver, and were not
reconciled. Release 2.1's layouts gave worst ratios of 0.051 and 0.062 (run 26).

I/O supplies
------------

Both parts have the same pad order. ``make io-supply`` (run 27) counts each host
output's edges in the full-load dump, takes the average current into the 10 pF board load
at IOVDD (3.6 V at the fast corner) as C x V x f, and shares each output among the nearest
supply pads of the net on either side along the ring. The worst case toggles every
output on every ``clk_host`` edge. Currents in mA, ``dpp_chip`` (the derivative's differ
by less than 0.05 mA; release 2.1's full-load figures, run 26, were 1.45, 1.11, 2.05 and
0.52 mA):

=============================  ==========  =========  ==========
Supply pad                     Position    Full load  Worst case
=============================  ==========  =========  ==========
``gen_io_supply[2].u_iovdd``   South 20    1.41       3.49
``gen_io_supply[3].u_iovdd``   East 20     1.09       2.99
``gen_io_supply[2].u_iovss``   East 1      1.99       4.99
``gen_io_supply[8].u_iovss``   North 20    0.51       1.49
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
