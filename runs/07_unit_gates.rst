Run 07: history and baseline gates behind unit gates
====================================================

Run 05 left two-channel standard-cell power at 36.3% of full load (limit 35%). A breakdown
of the run 06 netlist by instance (``runs/power/06_base.txt``) put 1.69 mW of the
two-channel 9.84 mW in the buffers of the free-running part of the ``clk_core`` tree,
whose 244 sinks were 85 clock gates, 147 flops and 12 others (SRAM clocks and clock
muxes). Of those gates, 33 were in the history unit and 17 in the baseline, and the
history's eight SRAM clocks and read-capture flops hung on the root as well.

Each of the two units got one gate of its own in front of every other gate in it. Its
enable is the OR of the enables of the gates below it (and of the SRAM accesses and
captures, and the divider's run flag), so every lower gate still passes exactly the
edges it did, and no look-ahead is involved. The testbench and model were not changed,
and every bench run stayed bit-exact.

==============================  =========  ==========  ========  ====================
Final netlist, typical, SPEF    Full (mW)  Two (mW)    Idle      Two-channel ratio
==============================  =========  ==========  ========  ====================
Run 06                          27.130     9.839       3.146     36.3%
Run 07                          29.988     10.957      2.631     36.5%
==============================  =========  ==========  ========  ====================

============================  =========  =========  =========  =========
Part (mW)                     Full, 06   Full, 07   Two, 06    Two, 07
============================  =========  =========  =========  =========
Root tree buffers             1.692      1.260      1.692      1.260
Root flops                    0.880      0.845      0.869      0.832
History unit's clock tree     0.309      2.236      0.090      1.082
Baseline's clock tree         0.564      1.003      0.168      0.360
Shaper's clock tree           2.079      2.559      0.651      0.874
============================  =========  =========  =========  =========

The root shrank to 34 gates, 140 flops and 4 other sinks and its buffers lost 0.43 mW,
but the clock trees below the new gates grew by more. The history gate's output now
reaches 33 gates, eight SRAMs and eight capture flops across the whole 850 um history
block, and the tree builder balances every branch behind a gate against the rest of the
tree, so that net got a full tree of its own (clock buffers in the design rose from
1,630 to 2,211). It toggles whenever any channel has a sample in the unit, which at two
channels is most cycles. The root flops were still spread over the die, so the root
tree kept its reach. Idle fell, because both units now close completely.

The change made the ratio worse on its own. It was kept for the next two runs, because
the root it leaves is what a trunk can serve; run 09 shows the outcome with and without
it. Flow timing after the finish stage: setup 0.251 ns, hold 0.117 ns. The full
breakdown is in ``runs/power/07_unit_gates.txt``.
