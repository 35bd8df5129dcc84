Power and IR drop
=================

Power is measured on the final routed netlist with activity from the testbench's three
workloads, each over the window that its run prints. The figures use the typical corner
(1.20 V, 25 C) and the parasitics extracted from the final layout. Standard-cell power
leaves out the SRAMs and the pads, whose power comes from their Liberty views alone.

Workloads
---------

==============  ===============================================================  ==============
Workload        Activity                                                         Bench run
==============  ===============================================================  ==============
Idle            All channels disabled by configuration, ADC clock running        ``idle``
Two-channel     Channels 0 and 4 at the full-load count and reset rates           ``two_channel``
Full load       Eight channels at the rate the link drains, fastest resets,      ``workload``
                refit bursts, ``host_evt_ready`` high
==============  ===============================================================  ==============

Results
-------

The table comes from ``scripts/power_ratios.py`` on the final netlist (run 05 in the
runs table). Every figure in it is an estimate in the sense that it rests on typical
Liberty and a zero-delay simulation, so glitch power is left out.

==============  ================  ===============  ==========  ================  ========
Workload        Std cells (mW)    SRAM (mW)        Pads (mW)   Std-cell ratio    Limit
==============  ================  ===============  ==========  ================  ========
Full load       27.13             1.53             12.23       100%              (none)
Two-channel     9.84              0.37             3.42        36.3%             35%
Idle            3.15              0.00             0.09        11.6%             15%
==============  ================  ===============  ==========  ================  ========

The sign-off run measures the full-load workload by itself and reports 38.24 mW in all
(standard cells, SRAMs and pads), of which 6.27 mW is clock power.

Two-channel power misses its limit by 1.3 points. The part of full-load power that does
not scale with the number of active channels is about 15% of full load. The free-running
root of the clock tree up to the unit gates is the largest share of it, followed by the
ADC capture and input FIFO, which carry both buses whenever any channel is enabled.

IR drop
-------

The specification allows 2% static drop per rail at 1.25 times full-load power. Static
drop is linear in current, so the check runs at full-load power with a limit of 1.6%.
The sign-off ``ir`` check feeds each rail at its pads only, which is where the supply
enters the chip.

=====  ==========  ================  ======
Rail   Drop (mV)   Drop (% of 1.2 V)  Limit
=====  ==========  ================  ======
VDD    2.42        0.20%             1.6%
=====  ==========  ================  ======

The figure is the sign-off run's worst rail, measured on the final layout with the
full-load power above. The IOVDD and IOVSS rings feed only pads and are not analysed.
