Run 09: free-running flops behind exact gates
=============================================

Run 08 showed that the 140 flops on the ``clk_core`` root kept the free-running tree
spread over the core. Most of them change only on rare events, and a flop whose input
equals its output in a cycle needs no edge. Five groups were put behind a gate whose
enable is exactly the condition under which any of them can change, so no register
differs from before in any cycle:

======================================  =====  =========================================
Registers                               Flops  Gate enable
======================================  =====  =========================================
Sequencer priming, fresh and channel    27     a channel enable changes, a sample is
enable history, status pulses                  issued or read, a pair is missing, or a
                                               pulse is high
Register block strobes and read         17     a command is taken, a read is in
sequence                                       progress, or a strobe is high
Differentiator look-ahead enables       10     a sample is ahead, or an enable is set
Peak look-ahead enables                 9      a sample is ahead, or an enable is set
Read pointers of the two core-side      7      a read or drain step
CDC FIFOs
======================================  =====  =========================================

The synchronizers, the sequencer's read state, valids and channels, the timestamp's low
count and the single look-ahead flops of the other units stay on the free clock.

==============================  =========  ==========  ========  ====================
Final netlist, typical, SPEF    Full (mW)  Two (mW)    Idle      Two-channel ratio
==============================  =========  ==========  ========  ====================
Run 06                          27.130     9.839       3.146     36.3%
Run 08                          29.380     10.710      2.642     36.5%
Run 09                          26.500     8.994       1.789     33.9%
Run 09 without run 07's change  28.322     10.296      2.903     36.4%
==============================  =========  ==========  ========  ====================

============================  =========  =========  =========  =========
Part (mW)                     Full, 06   Full, 09   Two, 06    Two, 09
============================  =========  =========  =========  =========
Root tree buffers             1.692      0.805      1.692      0.805
Root flops                    0.880      0.411      0.869      0.442
Root gates                    0.259      0.137      0.212      0.127
History unit's clock tree     0.309      0.698      0.090      0.307
Baseline's clock tree         0.564      0.556      0.168      0.178
Shaper's clock tree           2.079      1.987      0.651      0.617
Standard cells                27.130     26.500     9.839      8.994
============================  =========  =========  =========  =========

The root now has 40 gates, 69 flops and 4 other sinks, reached by 51 buffers, and the
trunk runs from (1363.0, 2086.0) to (1271.8, 1118.8) um. With the root flops gone from
the corners of the core the trunk's tree is short, and the gated trees below it are
smaller than in runs 07 and 08 too, because the builder no longer balances them against
a wide root. Full-load power fell by 0.63 mW, so the ratio is not flattered by a rise at
full load. Two-channel power is 33.9% of full load (limit 35%) and idle 6.7% (limit 15%).

A control run with runs 08 and 09 but without run 07's unit gates stayed at 36.4%, with
91 gates on the root and 1.73 mW in its buffers, so the three changes only pay off
together. Flow timing after the finish stage: setup 0.172 ns and hold 0.099 ns. Every
bench run stayed bit-exact against the model. The full breakdowns are in
``runs/power/09_root_flops.txt`` and ``runs/power/09_without_unit_gates.txt``.

Not checked in this run: the sign-off timing and power groups, which run on the
committed layout in the sign-off run of the runs table.
