Power and IR drop
=================

The core of Henfield-DPP runs from VDD at 1.2 V and the pad ring from IOVDD. Release
1.3 (run 16) is reported here in its three workloads, with release 1.2 (run 14) beside
it, together with the static IR drop of the core rails at full load. Power is
analysed on the final routed netlist, with parasitics extracted from the layout and
activity from a simulation of that same netlist running the testbench's workloads.
Every figure is at the typical corner (1.20 V, 25 C) only, because no power analysis
exists at the slow or fast corner. The simulations carry no cell delays, so glitch
power is not counted. The bond pads, corner cells and pad fillers have no power model
and are left out, and the IR analysis leaves out the pads' own current and the IOVDD
and IOVSS rails. Every figure names the run that made it, and the figures will change
with the layout.

How the figures are made
------------------------

Two analyses give power figures. ``make check-power`` runs ``scripts/power_ratios.py``,
which simulates the final netlist in each workload, with the bond pads, corners and pad
fillers left out, and dumps the activity over the measurement window that the testbench
prints. ``scripts/power_report.tcl`` then reads the typical Liberty of the standard
cells, pads and SRAMs, the functional constraints and the layout's typical SPEF,
annotates the dump and reports power by group. Standard-cell power is the sum of the
sequential, combinational and clock groups. SRAM power is the macro group and pad power
the pad group. The ratio of a workload is its standard-cell power over that of full
load. The script stops if fewer than 95% of the pins take their activity from the dump
(in run 16 all 117,152 did), and it fails if a ratio exceeds its limit. It also writes
the power of every unit and clock-tree part in the three workloads to
``build/targets/power.txt``, with the count of sinks on the free-running root of the
core clock, so you can trace any change of the totals to its group.

The sign-off power check runs the full-load workload alone. It uses its own extraction
and its own simulation without cell delays, and it averages over the whole run (325.5 us
in run 16) where the script averages over the window. In run 16 it took activity for
100% of 111,197 pins. The sign-off ``ir`` check then solves the static drop of each core
rail at that power, as described under IR drop.

Each figure below carries one of these marks:

====  ================================================================================
Mark  Basis
====  ================================================================================
M1    Measured by ``scripts/power_ratios.py`` (``make check-power``) in the release
      run's clean rebuild, on its final netlist, at the typical corner with the
      layout's typical SPEF, and with activity from the netlist simulation over the
      testbench window
M2    Measured by a sign-off check of the release run on the same layout. Power comes
      from the power check, with sign-off's own extraction and activity over the whole
      full-load run, and drop from the ``ir`` check.
E1    Estimated from Liberty alone, that is from the typical power tables of the SRAM
      or pad cells driven by the simulated activity on their pins (and, for the
      outputs, the constraints' 10 pF board load). Nothing else checks these tables.
====  ================================================================================

A total adds measured and estimated parts, so it carries no mark.

Workloads
---------

Both releases are measured over the same windows, so their figures compare directly.

===========  ===========================================  ====================  ===================  ===================
Workload     Activity                                     Testbench run         Window, run 14 (ns)  Window, run 16 (ns)
===========  ===========================================  ====================  ===================  ===================
Full load    Eight channels at the rate the link drains,  ``test=workload``     30,094 to 280,100    30,094 to 280,100
             fastest resets, refit bursts,
             ``host_evt_ready`` high
Two-channel  Channels 0 and 4 at the full-load count and  ``test=two_channel``  30,081 to 280,106    30,081 to 280,106
             reset rates
Idle         All channels disabled by configuration,      ``test=idle``         6,292 to 92,967      6,292 to 92,967
             ``clk_adc`` running
===========  ===========================================  ====================  ===================  ===================

Full load
~~~~~~~~~

=================  ==========================  ==========================  ====
Part               Release 1.2, run 14 (mW)    Release 1.3, run 16 (mW)    Mark
=================  ==========================  ==========================  ====
Standard cells     26.713                      26.555                      M1
SRAMs              1.527                       1.527                       E1
Pads               12.202                      12.199                      E1
Total              40.442                      40.281
=================  ==========================  ==========================  ====

The script's table does not split the clock out of the standard-cell figure. The
sign-off power check does, for the full load only:

=================  ==========================  ==========================  ====
Part               Release 1.2, run 14 (mW)    Release 1.3, run 16 (mW)    Mark
=================  ==========================  ==========================  ====
Standard cells     not recorded                25.318                      M2
(of which clock)   not recorded                6.045                       M2
SRAMs              not recorded                1.466                       E1
Pads               not recorded                10.877                      E1
Total              37.853                      37.661
=================  ==========================  ==========================  ====

Only the total of run 14's sign-off power was recorded, so its parts cannot be given
here. The script and sign-off differ in their time window, their extraction and their
simulator, and the difference was not broken down further.

Two-channel
~~~~~~~~~~~

==================================  ==========================  ==========================  ====
Part                                Release 1.2, run 14 (mW)    Release 1.3, run 16 (mW)    Mark
==================================  ==========================  ==========================  ====
Standard cells                      9.336                       8.495                       M1
SRAMs                               0.341                       0.341                       E1
Pads                                3.562                       3.560                       E1
Total                               13.239                      12.396
Share of full-load standard cells   34.9%                       32.0%                       M1
==================================  ==========================  ==========================  ====

Idle
~~~~

==================================  ==========================  ==========================  ====
Part                                Release 1.2, run 14 (mW)    Release 1.3, run 16 (mW)    Mark
==================================  ==========================  ==========================  ====
Standard cells                      1.925                       1.968                       M1
SRAMs                               0.002                       0.002                       E1
Pads                                0.072                       0.072                       E1
Total                               1.999                       2.042
Share of full-load standard cells   7.2%                        7.4%                        M1
==================================  ==========================  ==========================  ====

Limits and targets
~~~~~~~~~~~~~~~~~~

The limits and targets apply to standard-cell power alone. The specification (Release
1.3 targets) keeps its limits of 35% of full load at two channels and 15% idle, and sets
the release 1.3 targets below them.

===============================  ==================  ====================  ====================  ===============
Figure                           Limit or target     Release 1.2, run 14   Release 1.3, run 16   Release 1.3
===============================  ==================  ====================  ====================  ===============
Two-channel share                35% (limit)         34.9%                 32.0%                 Met
Two-channel share                33.0% (target)      34.9%                 32.0%                 Met
Full-load standard cells         26.713 mW (target)  26.713 mW             26.555 mW             Met
Idle share                       15% (limit)         7.2%                  7.4%                  Met
Idle standard cells              1.925 mW (target)   1.925 mW              1.968 mW              Missed
===============================  ==================  ====================  ====================  ===============

Release 1.3 meets both limits, the two-channel target and the full-load target, and
misses the idle target by 0.043 mW.

What runs in every workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Part of the chip runs whatever the channel count, idle included. In run 16 the
free-running root of the core clock (99 buffers, 42 gates and 59 flops) takes 1.419 mW
idle, of which the buffers take 1.011 mW in every workload. The ADC and host clock roots
take 0.236 mW, and the timestamp, synchronizers, command receiver and the command and
event FIFOs run as well. Release 1.3 stores only the enabled channels' samples in the ADC
capture and input FIFO and puts the sequencer's free-running registers behind a gate, so
ten flops left the free-running root (69 in run 14) and its flops take 0.330 mW idle
instead of 0.381 mW. The ADC side's 20 new gates run on the free ``clk_adc`` root, and
the ECO now adds balance buffers to the ADC and host clocks, so those roots rise from
0.164 mW (run 14) to 0.236 mW in every workload. That rise of 0.072 mW is the largest
change idle, and it outweighs the 0.051 mW saved in the root flops. The run record
"Run 15: two-channel power at its cause" gives the changes (RTL changes and their
reasons, Clock balance after routing) and the trials made against the idle figure (Idle
power).

IR drop
-------

The IR target is 2% static drop per rail at 1.25 times full-load power. Static drop is
linear in current, so the check runs at the full-load workload's own power against a
limit of 2% / 1.25 = 1.6%. The specification keeps this limit (Release 1.3 targets),
and the chip's sign-off limits hold it as ``ir_drop_pct``.

The sign-off ``ir`` check solves the static drop of each core rail with ideal supplies
at the full-load power of the standard cells and SRAMs (26.8 mW in run 16). The pads' own
current is left out. Each rail is fed at its pin shapes on TopMetal2 at the pads. VDD has
10 of them, five on the bond pads and five on the pad straps. VSS has 7, because the
straps of its three south and north pads are drawn on TopMetal1, and the check feeds a
rail on the highest layer of its pins only. The pad straps are listed in the pad and
supply map.

====  =====================  =====================  =========================  =====
Rail  Worst, run 14          Worst, run 16          Average, run 16 (mV)       Limit
====  =====================  =====================  =========================  =====
VDD   0.166%                 2.09 mV, 0.174%        1.35                       1.6%
VSS   0.200%                 2.29 mV, 0.190%        1.77                       1.6%
====  =====================  =====================  =========================  =====

Every figure of the table is marked M2. The worst drops come from the ``ir`` check,
which reports both rails, and the averages from its solver logs. Both releases meet the
limit on both rails. Run 14's drop in millivolts, its averages and its worst places
were not recorded. The worst places of run 16 are these:

====  ======================================================================  ==================
Rail  Worst place, run 16                                                     Position (um)
====  ======================================================================  ==================
VDD   ``clkbuf_2_0__f_u_core_u_datapath_u_shaper_gen_pole_4__u_pole__0002_``  (1754.36, 1288.53)
VSS   ``clkbuf_4_4_0_u_core_u_datapath_u_history__00238_``                    (1247.98, 1216.83)
====  ======================================================================  ==================

Note the limits of this analysis:

* IOVDD and IOVSS feed only the pad ring and are not analysed.
* Current density in the grid is not judged, neither by sign-off nor by a check of the
  project.
* The grid was sized before layout for 80 mW spread evenly over the core, as derived in
  the floorplan and power grid document (IR drop).
