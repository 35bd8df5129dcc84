Run 12: where release 1.1's hold cells came from
================================================

Release 1.1 holds 2,481 hold delay cells, 2,037 of them ``buf_1``. The new hold table of
``make cell-report`` follows each cell to the pins that it delays and back to the
registers that launch into it. On release 1.1's final DEF (``doc/cell_table_release_1_1.rst``)
it gives:

=====================================  ==========  ======
Endpoint of the hold cell              Hold cells  Share
=====================================  ==========  ======
Flop scan data pins (shift paths)      1,621       65.3%
Flop D pins                            569         22.9%
SRAM data, address and enable pins     174         7.0%
Scan data and flop D pins together     98          4.0%
Others                                 19          0.8%
=====================================  ==========  ======

Half of all the cells (1,248) sit between registers that are both behind two clock
gates, most of them on the scan data path from one flop's Q to the next flop's SCD pin.
Such a path meets hold with the flop's own clock-to-output unless the capturing flop is
clocked well after the launching one, and the clock skew of 0.78 ns made that common.

The stage logs show which repair added them: 560 cells came from the repair after the
clock tree, 566 from the one on the global routes and 1,355 from the ECO on the routed
design. In the ECO's functional repair the router reported ``Found 2 endpoints with hold
violations`` and then ``Inserted 1061 hold buffers``. The repair pads every end whose
slack lies under the 0.1 ns margin and, beyond that, ends that meet the margin narrowly,
for coupling and variation. Static timing checks the scan data pins in the functional
mode too, where ``scan_en`` is 0, so the scan paths, which sit just above the margin,
took most of that padding.

Trials
------

Each trial below started from release 1.1's placed database (the 1.1 floorplan and
placement) and ran the clock tree, routing, ECO and finish stages of this project on 4
threads. Skew is the spread of the latest clock arrival over every register and SRAM
clock pin of ``clk_core`` at the slow corner on the extracted wires, measured as
``make clock-report`` measures it. Setup and hold are the flow's worst slacks after the
finish stage, and power is from ``scripts/power_ratios.py`` on the final netlist.

=====  ==========================================  ======  =====  =====  =====  ======  ===========  =====
Trial  Change                                      Skew    Hold   Setup  Hold   Full    Two-channel  Idle
                                                   (ns)    cells  (ns)   (ns)   (mW)
=====  ==========================================  ======  =====  =====  =====  ======  ===========  =====
11     Release 1.1 (sign-off, for reference)       0.782   2,481  0.244  0.090  26.504  34.0%        6.7%
12a    Tree built without skew on the data paths   0.446   1,806  0.421  0.123  -       -            -
12b    12a, hold repair only below the margin      0.444   566    0.368  0.100  25.572  33.7%        6.5%
12c    12b, early branches held back to 0.25 ns    0.405   643    0.172  0.100  25.760  33.9%        6.7%
       after the tree
12d    12c, held back again on the global routes   0.357   679    0.169  0.100  25.886  34.1%        6.9%
12e    12d, setup repair with 0.3 ns in hand       0.327   642    0.313  0.101  -       -            -
=====  ==========================================  ======  =====  =====  =====  ======  ===========  =====

Trial 12a builds the tree without the builder's skew on purpose (the tree builder's
option is in ``tools/README.rst``). In release 1.1 the builder had spent skew on the data
paths and the repairs after it moved the tree again, so the extracted arrivals differed
from the estimate at the tree stage by 0.148 ns (standard deviation over the sinks). In
trial 12a they differ by 0.038 ns. Trial 12b lets hold repair pad only the ends that miss
the margin, which keeps the 0.1 ns margin everywhere: the worst hold slack after the
finish stage is 0.100 ns, and the cells fall from 1,806 to 566.

Trials 12c to 12e add the clock balance step (``flow/clock_balance.tcl``), which holds
back the early branches of the tree by buffers, after the tree and again on the global
routes. It brings the skew under 0.40 ns, but each buffer on a free-running branch toggles
in every cycle, so full-load, two-channel and idle power rise with it. Setup slack also
fell, to 0.17 ns, from a configuration register into the history unit's refit sums, a
path of 7.3 ns of logic whose delay moved by 0.36 ns between trials. Trial 12e keeps
0.3 ns in hand in every setup repair and recovers it.

The floorplan of these trials is release 1.1's. Release 1.2's floorplan widens the
keep-out's blockage, and its placement differs; run 13 repeats the work on it.
