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

On the routed netlist the clock tree adds about 6 mW of clock power at full load. A
breakdown by instance of the two-channel run shows 1.75 mW in the buffers of the core
tree's ungated part, which feeds 104 clock gates and 235 flops at the root in every
workload. Of the root gates, 34 are in the history unit and 19 in the baseline.

A fourth attempt changed only the tree: the tree builder was kept from the 16x buffer
(and, first, from the 8x one as well). Without 8x buffers the host clock's insertion
delay rose to 3.65 ns, over its 3.5 ns limit. Without the 16x buffer alone the tree
took 1,994 buffers in place of 1,318, and power rose in every workload.

==========================================  ===========  ===========  ===========
Final routed netlist                        Full (mW)    Two-channel  Idle
==========================================  ===========  ===========  ===========
Tree from the full buffer list              27.13        36.3%        11.6%
Tree without the 16x buffer                 28.31        37.5%        13.1%
==========================================  ===========  ===========  ===========

The change was not kept. Two-channel power stays 1.3 points over its limit and is
listed as open. Moving the history and baseline gates behind their unit gates, so that
fewer gates hang on the free-running root, is the remaining option and was not tried.
