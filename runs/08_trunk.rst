Run 08: unit gates on a core clock trunk
========================================

After run 07 the free-running ``clk_core`` tree still spread over the whole core, from the
pad in the north side's twelfth slot to gates that the placer had put beside their
flops. The clock plan asks for unit gates near the root. The clock-tree stage now lays
a straight trunk from the core edge below the ``clk_core`` pad to the centroid of the
datapath flops, and moves each gate on the root to the trunk point nearest the centroid
of its own sinks, before the tree is built (``flow/cts.tcl``). The builder then makes the
root tree over the trunk and the subtrees below each gate, so that the long wires out to
a unit toggle only while its gate is open.

::

    layout: core clock trunk from (1363.0, 2086.0) to (1277.8, 1152.9) um
    layout: 34 gates on the core clock root placed on the trunk

==============================  =========  ==========  ========  ====================
Final netlist, typical, SPEF    Full (mW)  Two (mW)    Idle      Two-channel ratio
==============================  =========  ==========  ========  ====================
Run 07                          29.988     10.957      2.631     36.5%
Run 08                          29.380     10.710      2.642     36.5%
==============================  =========  ==========  ========  ====================

The root tree's buffers stayed at 1.28 mW (116 buffers, against 103 in run 07). The
140 flops still on the root are spread over the sequencer, the register block, the
datapath units' look-ahead registers and the FIFO pointers, so the root tree has to
reach all of them wherever the gates sit. Moving the gates alone pays off only once
those flops leave the root. The stage kept timing: setup 0.076 ns and hold 0.116 ns
after the finish stage, with the gates' enables now longer (the enable setup through
each gate is reported by ``make clock-report``; see run 09). The full breakdown is in
``runs/power/08_trunk.txt``.
