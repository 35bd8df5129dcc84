Power and IR drop
=================

The core of Henfield-DPP runs from VDD at 1.2 V and the pad ring from IOVDD. Power is
analysed on the final routed netlist, with parasitics extracted from the layout and
activity from a simulation of that same netlist running the testbench's workloads. Every
figure is at the typical corner (1.20 V, 25 C) only, because no power analysis exists at
the slow or fast corner. The simulations carry no cell delays, so glitch power is not
counted. Every figure names the run of the runs table that it comes from, and the
figures will change with the layout.

How the figures are made
------------------------

Two analyses give power figures. ``scripts/power_ratios.py`` (``make check-power``)
simulates the final netlist for each workload, with the bond pads, corners and pad
fillers left out, and dumps the activity over the measurement window that the testbench
prints. ``scripts/power_report.tcl`` then reads the typical Liberty of the standard
cells, pads and SRAMs, the functional constraints and the layout's typical SPEF, and
reports power by group. Standard-cell power is the sum of the sequential,
combinational and clock groups. SRAM power is the macro group and pad power the pad
group. The script stops if fewer than 95% of the pins take their activity from the dump.

The sign-off power check runs the full-load workload alone. It uses its own extraction
and its own simulation without cell delays, and it averages over the whole run
(325.9 us in run 05) where the script averages over the window.

Each figure below carries one of these marks:

====  ================================================================================
Mark  Basis
====  ================================================================================
M1    Measured by ``scripts/power_ratios.py`` on the final netlist of run 05 (the
      layout that run 06 signed off), typical corner, the layout's typical SPEF,
      activity from the netlist simulation over the testbench window
M2    Measured by the sign-off power check in the timing-group run of run 05, on the
      same netlist, typical corner, sign-off's own extraction, activity over the
      whole full-load run with 100% of 113,838 pins annotated
E1    Estimated from Liberty alone, that is from the typical power tables of the SRAM
      or pad cells driven by the simulated activity on their pins (and, for the
      outputs, the constraints' 10 pF board load). Nothing else checks these tables.
====  ================================================================================

Workloads
---------

==============  ================================================================  ===============  ===================
Workload        Activity                                                          Testbench run    Window, run 05 (ns)
==============  ================================================================  ===============  ===================
Full load       Eight channels at the rate the link drains, fastest resets,       ``workload``     30,749 to 280,774
                refit bursts, ``host_evt_ready`` high
Two-channel     Channels 0 and 4 at the full-load count and reset rates           ``two_channel``  30,730 to 280,755
Idle            All channels disabled by configuration, ADC clock running         ``idle``         6,966 to 93,641
==============  ================================================================  ===============  ===================

Full load
~~~~~~~~~

=================  ====================  ====  =====================  ====
Part               Script, run 05 (mW)   Mark  Sign-off, run 05 (mW)  Mark
=================  ====================  ====  =====================  ====
Standard cells     27.130                M1    25.892                 M2
(of which clock)   6.496                 M1    6.273                  M2
SRAMs              1.526                 E1    1.467                  E1
Pads               12.225                E1    10.882                 E1
Total              40.880                      38.241
=================  ====================  ====  =====================  ====

The full sign-off run of run 06 gives the same total, 38.24 mW, on the same layout. The
two columns differ in their time window, their extraction and their simulator, and the
difference was not broken down further.

Two-channel
~~~~~~~~~~~

=================  ===================  ====  ==================================
Part               Script, run 05 (mW)  Mark  Share of full-load standard cells
=================  ===================  ====  ==================================
Standard cells     9.839                M1    36.3% (limit 35%)
(of which clock)   3.602                M1
SRAMs              0.374                E1
Pads               3.423                E1
Total              13.636
=================  ===================  ====  ==================================

Idle
~~~~

=================  ===================  ====  ==================================
Part               Script, run 05 (mW)  Mark  Share of full-load standard cells
=================  ===================  ====  ==================================
Standard cells     3.146                M1    11.6% (limit 15%)
(of which clock)   2.052                M1
SRAMs              0.002                E1
Pads               0.088                E1
Total              3.236
=================  ===================  ====  ==================================

The limits apply to standard-cell power alone. Two-channel power misses its limit and
stands as an open item. The run record "Run 05: power of the three workloads" gives
the breakdown by unit, the four attempts and the option not yet tried.

IR drop
-------

The IR target is 2% static drop per rail at 1.25 times full-load power. Static drop is
linear in current, so the check runs at the full-load workload's own power against a
limit of 2% / 1.25 = 1.6%. The target stands in the chip's locked sign-off limits
(``ir_drop_pct``), not in the Henfield-DPP specification document.

The sign-off ``ir`` check solves the static drop of each core net with ideal supplies at
the full-load power of the standard cells and SRAMs (27.4 mW). The pads' own current is
left out. Each net is fed at its pin shapes on TopMetal2 at the pads. VDD has 10 of
them, five on the bond pads and five on the pad straps. VSS has 7, because the straps of
its three south and north pads are drawn on TopMetal1, and the check feeds a net on the
highest layer of its pins only. The pad straps are listed in the pad and supply map.

====  ==================  ==========================  ====================  =====  =========================================================================================
Rail  Worst, run 05 (mV)  Worst, run 05 (% of 1.2 V)  Average, run 05 (mV)  Limit  Worst place, run 05 (um)
====  ==================  ==========================  ====================  =====  =========================================================================================
VDD   2.07                0.173%                      1.36                  1.6%   ``clkbuf_leaf_5_u_core_u_datapath_u_shaper_gen_pole_3__u_pole__0001_`` (1827.81, 1319.39)
VSS   2.42                0.201%                      1.82                  1.6%   ``clkbuf_2_0_0_u_core_u_datapath_u_history__00235_`` (1248.36, 1178.98)
====  ==================  ==========================  ====================  =====  =========================================================================================

The figures come from the sign-off timing-group run of run 05, which reports both rails.
The full sign-off run of run 06 passed the same check (2 of 2 items) on the same layout,
but its record keeps no IR figure and its report has since been overwritten, so it gives
neither rail. Where a single IR figure is quoted for run 06 (0.20%), it is the VSS rail.

Note the limits of this analysis:

* IOVDD and IOVSS feed only the pad ring and are not analysed.
* Current density in the grid is not judged, neither by sign-off nor by a check of the
  project.
* The grid was sized before layout for 80 mW spread evenly over the core, as derived in
  the floorplan and power grid document (IR drop).
