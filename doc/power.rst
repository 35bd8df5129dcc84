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
(326.0 us in the release run) where the script averages over the window.

Each figure below carries one of these marks:

====  ================================================================================
Mark  Basis
====  ================================================================================
M1    Measured by ``scripts/power_ratios.py`` (``make check-power``) in the release
      run's clean rebuild, on its final netlist, typical corner, the layout's typical
      SPEF, activity from the netlist simulation over the testbench window
M2    Measured by the sign-off power check of the release run, on the same netlist,
      typical corner, sign-off's own extraction, activity over the whole full-load
      run with 100% of 113,231 pins annotated
E1    Estimated from Liberty alone, that is from the typical power tables of the SRAM
      or pad cells driven by the simulated activity on their pins (and, for the
      outputs, the constraints' 10 pF board load). Nothing else checks these tables.
====  ================================================================================

Workloads
---------

In the tables below, "release" is release 1.0 (run 10). The keep-out ECO of release 1.1
(run 11) moved five cells, and with the testbench's new functional power-up, which
starts every window 500 ns earlier, its figures are within 0.2% of these. The
two-channel share reads 34.0% there, on the 1.0 layout as well.

Release 1.2 (run 14) balances the core clock tree to 0.40 ns of skew and removes most
hold cells. Its standard cells take @FULL@ at full load, @TWO@ of that with two
channels and @IDLE@ idle, over the same windows. The balanced tree spends more in the
history unit's tree and in the free-running buffers than the removed repair cells save,
so release 1.2 misses its own power targets (26.50 mW, 33.0% and 6.7%) while it meets
the limits of the table below. The full tables of runs 11 to 14 are in
``runs/power/``.

==============  ================================================================  ===============  ===================
Workload        Activity                                                          Testbench run    Window, release (ns)
==============  ================================================================  ===============  ===================
Full load       Eight channels at the rate the link drains, fastest resets,       ``workload``     30,849 to 280,874
                refit bursts, ``host_evt_ready`` high
Two-channel     Channels 0 and 4 at the full-load count and reset rates           ``two_channel``  30,830 to 280,855
Idle            All channels disabled by configuration, ADC clock running         ``idle``         7,066 to 93,741
==============  ================================================================  ===============  ===================

Full load
~~~~~~~~~

=================  ====================  ====  ======================  ====
Part               Script, release (mW)  Mark  Sign-off, release (mW)  Mark
=================  ====================  ====  ======================  ====
Standard cells     26.500                M1    25.254                  M2
(of which clock)   5.985                 M1    5.763                   M2
SRAMs              1.526                 E1    1.463                   E1
Pads               12.218                E1    10.873                  E1
Total              40.244                      37.590
=================  ====================  ====  ======================  ====

The two columns differ in their time window, their extraction and their simulator, and
the difference was not broken down further.

Two-channel
~~~~~~~~~~~

=================  ====================  ====  ==================================
Part               Script, release (mW)  Mark  Share of full-load standard cells
=================  ====================  ====  ==================================
Standard cells     8.994                 M1    33.9% (limit 35%)
(of which clock)   2.950                 M1
SRAMs              0.341                 E1
Pads               3.419                 E1
Total              12.754
=================  ====================  ====  ==================================

Idle
~~~~

=================  ====================  ====  ==================================
Part               Script, release (mW)  Mark  Share of full-load standard cells
=================  ====================  ====  ==================================
Standard cells     1.789                 M1    6.7% (limit 15%)
(of which clock)   1.102                 M1
SRAMs              0.002                 E1
Pads               0.083                 E1
Total              1.873
=================  ====================  ====  ==================================

The limits apply to standard-cell power alone, and both are met. The part that runs in
every workload is the free-running root of the core clock (its 51 buffers, 40 gates and
69 flops take 1.37 mW at two channels), the ADC capture and input FIFO with their trees (0.94 mW) and
the timestamp, synchronizers and reset logic. ``make check-power`` also prints the power
of every unit and clock-tree part in the three workloads. The run records "Run 05:
power of the three workloads" and runs 07 to 09 give the steps that brought two-channel
power from 40.3% to 33.9%.

IR drop
-------

The IR target is 2% static drop per rail at 1.25 times full-load power. Static drop is
linear in current, so the check runs at the full-load workload's own power against a
limit of 2% / 1.25 = 1.6%. The target stands in the chip's locked sign-off limits
(``ir_drop_pct``), not in the Henfield-DPP specification document.

The sign-off ``ir`` check solves the static drop of each core net with ideal supplies at
the full-load power of the standard cells and SRAMs (26.7 mW in the release run). The pads' own current is
left out. Each net is fed at its pin shapes on TopMetal2 at the pads. VDD has 10 of
them, five on the bond pads and five on the pad straps. VSS has 7, because the straps of
its three south and north pads are drawn on TopMetal1, and the check feeds a net on the
highest layer of its pins only. The pad straps are listed in the pad and supply map.

====  =====================  ====================  =======================  =====  ====================================================================================
Rail  Worst, release (mV)    Worst (% of 1.2 V)    Average, release (mV)    Limit  Worst place, release (um)
====  =====================  ====================  =======================  =====  ====================================================================================
VDD   1.98                   0.165%                1.33                     1.6%   ``u_core.u_datapath.u_shaper.gen_pole[3].u_pole.out_channel[2]`` (1752.88, 1469.90)
VSS   2.34                   0.195%                1.80                     1.6%   ``clkbuf_2_0__f_u_core_u_datapath_u_history__00241_`` (830.28, 823.66)
====  =====================  ====================  =======================  =====  ====================================================================================

The figures come from the ``ir`` check of the release run, which reports both rails, and
its solver logs for the averages.

Note the limits of this analysis:

* IOVDD and IOVSS feed only the pad ring and are not analysed.
* Current density in the grid is not judged, neither by sign-off nor by a check of the
  project.
* The grid was sized before layout for 80 mW spread evenly over the core, as derived in
  the floorplan and power grid document (IR drop).
