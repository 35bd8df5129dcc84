Run 13: clock balance, clock routing and power on release 1.2's floorplan
=========================================================================

Release 1.2's floorplan widens the keep-out's blockage, and placement now builds the scan
enable and reset trees once (``flow/fanout_trees.tcl``). Both change the placement, and
the tree that the builder makes on it: in trial 13a the tree of run 12's trial 12b ended
with 0.937 ns of skew. Every trial below starts from that floorplan. Trials 13a to 13f ran
on 4 threads, 13g onwards on the pinned 8, from one placed database. Figures are measured
as in run 12.

=====  ===========================================  =====  =====  =====  =====  ======  ===========  =====
Trial  Change                                       Skew   Hold   Setup  Hold   Full    Two-channel  Idle
                                                    (ns)   cells  (ns)   (ns)   (mW)
=====  ===========================================  =====  =====  =====  =====  ======  ===========  =====
13a    Run 12's trial 12b on the new floorplan      0.937  898    0.094  0.100  -       -            -
13b    13a with trial 12e's balance and margin      0.358  930    0.475  0.076  26.992  34.8%        7.3%
13c    13b, placement drawing registers together    0.546  1,182  0.294  0.100  27.000  34.8%        7.4%
       by clock, trees evened on routes
13d    13b, tree of buffers of size 4 and up        0.271  981    0.357  0.101  -       -            -
13e    13b, early branches held back by smaller     0.479  1,012  0.344  0.092  -       -            -
       cells instead of buffers
13f    13a, clock nets on Metal4 and Metal5         0.722  744    0.554  0.028  -       -            -
13g    13f on 8 threads                             0.624  578    0.435  0.100  25.875  34.7%        7.3%
13h    13g, balance after the tree and on the       0.459  921    0.264  0.099  -       -            -
       global routes
13i    13h, second balance after the global-route   0.387  972    0.312  0.098  26.212  35.2%        7.8%
       repairs
13j    13i, balance buffer ``buf_1``                0.393  800    0.322  0.042  26.101  34.9%        7.5%
13k    13g, each unit's free-running flops behind   0.645  710    0.347  0.092  26.677  35.2%        7.7%
       a buffer on the trunk
13l    13j with the tree spending skew on timing    0.358  728    0.388  0.097  27.010  35.7%        8.6%
13m    13j, every root gate in the top tenth of     0.356  940    0.369  0.100  27.127  35.1%        7.5%
       the trunk
13n    13j, gates below gates at their sinks'       0.387  1,396  0.342  0.099  -       -            -
       centroid
13o    13j, scan stitch and fanout tree fixes       0.323  855    0.476  0.090  26.713  34.9%        7.2%
       (release 1.2)
13p    13o with balance windows of 0.30 and 0.30    0.398  856    0.608  0.090  26.691  34.9%        7.2%
       ns, and of 0.35 and 0.32 ns                  0.365  678    0.320  0.100  26.700  34.9%        7.2%
13q    13o, SRAM clock pins never held back         0.276  865    0.311  0.093  -       -            -
       (registers only; SRAMs up to 0.21 ns
       earlier)
=====  ===========================================  =====  =====  =====  =====  ======  ===========  =====

Two-channel power in trial 13d is 9.892 mW, against 9.381 mW in trial 13b; its
full-load run was not completed.

Clock balance
-------------

The builder's tree leaves the free-running flops and the flops right behind unit gates
early, because their paths from the pad hold fewer cells than those through two or three
gates, and it makes the history unit, whose registers lie farthest from the pad, the
latest. ``flow/clock_balance.tcl`` holds the early branches back. It walks the tree from
the root, puts a buffer in front of the highest tree cell whose whole branch is early
and stays 0.15 ns clear of the latest sink, and gives the early sinks of a mixed leaf a
buffer of their own, round by round until every sink is within the window.

The balance holds only where the estimate it works on holds after routing. With the clock
on Metal2 to Metal5 the extracted arrivals of trial 13a differed from the estimate at the
tree stage by 0.093 ns (standard deviation), and the history unit's branches came out up
to 0.3 ns later, where their small buffers drove wires that detoured between the SRAMs.
On Metal4 and Metal5, whose resistance is a third of Metal2's, the difference in trial
13f fell to 0.037 ns. In trial 13h the balance on the global routes reached 0.238 ns, but
the setup and hold repairs that followed it moved cells and the skew came out at 0.459
ns. Trial 13i runs the second balance after those repairs, and trial 13o reaches 0.323 ns.

Trials that failed
------------------

Trial 13c turns on the router's own options that draw registers together by their clock
and even out the trees on their routes, and leaves out its crosstalk cures: skew and power
both rose, and the options were not kept. Trial 13d
builds the tree of large buffers only, whose delay follows the routes closely, but its
two-channel power rose by 0.5 mW. In trial 13e smaller cells did not slow their branches, because
a large buffer on a short net is no faster than a small one, and the parent nets of the
smaller cells sped up. Trials 13k, 13m and 13n try to shorten the free-running tree that
must reach the flops of every unit: a buffer on the trunk for each unit's free-running
flops, every gate near the top of the trunk, and the second-level gates at the centre of
their registers. None lowered the power of the root tree, and 13n needed 1,396 hold
cells.

Power
-----

Against release 1.1 the balanced tree of trial 13o spends 0.68 mW more in the history
unit's tree (1.374 mW, where its branches now wait for the slowest of their own) and
0.20 mW more in the free-running buffers (1.008 mW, 97 buffers against 51), while the
repair cells save 0.40 mW. The free-running part toggles in every cycle, so idle and
two-channel power rise more than full load. No trial that met the skew target came
within the release 1.2 power targets. The lowest full-load power among them is trial
13j's, 26.101 mW, with 34.9% and 7.5%. Trial 12b on release 1.1's floorplan, without the balance, gave 25.572 mW, 33.7% and
6.5%, which is the figure that the tree alone can reach on a good placement.

Trial 13q keeps every SRAM clock pin out of the balance, so the SRAMs keep the builder's
arrival, up to 0.21 ns before the registers. Hold at the SRAM inputs gains, but it did
not lower the hold cells (865) or the power, and release 1.2 keeps the SRAM clock pins in
the balance and in the skew figure.
