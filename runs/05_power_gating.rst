Run 05: power of the three workloads
====================================

The first power run on the synthesized netlist measured idle at 16.3% and two-channel at
40.3% of full-load standard-cell power, against limits of 15% and 35%. A breakdown by
unit showed that the shaper scaled with the channel count (25% of its full-load power at
two channels), while the sequencer (0.76 mW of 0.85 mW), the timestamp (0.20 mW), the
ADC capture and input FIFO (about 0.6 mW) and the register and FIFO control ran the same
in every workload.

Three changes were tried, each measured on its own:

1. The sequencer's sample registers load only for issued samples behind gates, bank
   enables and history control moved to the unit clocks, and the slope read, event FIFO
   pointers and reset counters went behind gates.
2. The timestamp's upper 23 bits step behind a gate once in 16 cycles.
3. The ADC side marked the lanes of disabled channels invalid and wrote their samples as
   zero, so that FIFO entries of disabled channels would hold still. This saved nothing,
   because the testbench holds disabled channels' inputs constant, so their entries never
   toggled. It added 16 synchronizer flops on the free-running ADC clock and was not
   kept.

===========================================  ===========  ===========  ===========
Netlist                                      Full (mW)    Two-channel  Idle
===========================================  ===========  ===========  ===========
Synthesized, before                          16.90        40.3%        16.3%
Synthesized, changes 1 and 2                 16.36        35.9%        8.6%
Synthesized, change 3 as well                16.40        36.0%        8.9%
Final routed, changes 1 and 2 (typical,      27.13        36.3%        11.6%
extracted)
===========================================  ===========  ===========  ===========

On the routed netlist the clock tree adds about 6 mW of clock power at full load, and
the root of the tree up to the unit gates toggles in every workload. Two-channel power
stays 1.3 points over its limit and is listed as open. Gating the root of the tree more
finely, or gating the ADC capture registers per slot, are the remaining options. Neither
was tried.
