Run 17: spare cells, and two findings of the release 1.3 review
===============================================================

Release 1.4 puts spare gates into the base layers (the floorplan document, Spare cells)
and mends two findings of the release 1.3 review. The targets were set first, in the
specification's "Release 1.4 targets" section. Every trial below ran the layout stages at
the pinned 8 threads on release 1.3's netlist, which release 1.4 keeps, and power is
``make check-power`` over the windows of release 1.3 (run 16: 26.555 mW full load,
8.495 mW two-channel, 1.968 mW idle).

Where the spares go in
----------------------

The spare script is the same in every trial; only the point of insertion differs. The
layout is chaotic to any change of the netlist, so each trial is one roll, and the place
that was kept is the one at which the spares cannot change the clock trees or the
repairs at all.

=====  ========================================  ==========  ===========  ==========  ===========================
Trial  Spares inserted                           Full (mW)   Two-channel  Idle (mW)   Notes
=====  ========================================  ==========  ===========  ==========  ===========================
17a    Place stage, ahead of repair_design       n/a         n/a          n/a         51-level clock tree, 1,723
                                                                                      hold cells, 53.55%
                                                                                      utilization without spares
17b    End of the place stage, other cells       27.401      8.874,       2.031       2,299 clock buffers, 2,154
       locked while the spares are legalized                 32.4%                    without spares; 1,205 hold
                                                                                      cells; sign-off setup 0.303,
                                                                                      hold 0.052 ns
17c    As 17b, with the ECO stage's new order    27.396      8.869,       2.032       Datapath reset tree 832
       (below)                                               32.4%                    buffers, 32 deep
17d    As 17c, noise cures only from global      27.733      9.087,       2.193       Reset tree 795 buffers,
       route on (below)                                      32.8%                    26 deep
17e    End of the clock tree stage               26.584      8.508,       1.979       Global-route repair took
                                                             32.0%                    another course (175 cones
                                                                                      rebuilt); ECO balance 16
                                                                                      clk_core buffers, not 8
17f    As 17e, noise cures only from global      27.779      9.091,       2.156
       route on                                              32.7%
17g    End of the global-route stage, before     26.539      8.489,       1.964       Register file reach short
       the incremental route closes                          32.0%                    of one NOR2
17h    As 17g, three NOR2 in a dense cluster     26.546      8.494,       1.967       Kept: release 1.4
                                                             32.0%
=====  ========================================  ==========  ===========  ==========  ===========================

In 17b no cell but the spares moved, and still the tree builder made 145 more clock
buffers: its result depends on the number of cells in the design (779 unconnected cells
in a corner changed it as well). From 17e on the trees are release 1.3's, but in 17e the
global-route stage's repair, which legalizes into the sites that the spares now took,
went another way. From 17g on the spares go in after that repair, with every other cell
locked, so the layout up to the incremental global route is release 1.3's, and only the
detailed route and the ECO stage see the spares. The register file's reach check of
``make cell-report`` then found five NOR2 within 150 um where the plan asks for six, so
17h gives each dense cluster a third NOR2.

Shift hold at the fast corner
-----------------------------

Release 1.3's five worst shift hold paths at the fast corner all run from ``clk_core``
registers into the first stages of the host domain's synchronizers (the command FIFO's
read pointer, the busy flag, the event FIFO's write pointer), worst
``u_command_fifo.read_gray[0]`` to ``u_read_pointer_sync.stage1[0]`` at 0.028 ns. In
shift the test muxes clock the host domain from ``clk_core``, so these crossings are timed
for hold in shift alone. Their capture clock passes through three of the ECO stage's
``clk_host`` balance buffers, which went in after the ECO's shift hold repair, and no
shift repair followed them. The ECO stage now balances first, then repairs shift hold,
then the functional mode, so that each mode is repaired on the final tree. The modes
switch cleanly: every clock and case value is dropped before the other mode's
constraints are read. Before, the shift mode's case value on ``rst_n`` stayed in force
during the functional repairs, which therefore never saw the paths from ``rst_n``.

Trials on release 1.3's routed layout (the layout tool's timing, one corner a session):

=====  ==========================================  ===============================  ==============
Trial  ECO order                                   Shift hold slow / typ / fast     Hold cells
=====  ==========================================  ===============================  ==============
t0     Release 1.3: shift repair, balance,          0.083 / 0.071 / 0.036 ns         52 + 153
       functional repairs (same layout as run 16)
t1     Balance, shift repair, functional repairs   0.124 / 0.111 / 0.053 ns         51 + 159
t2     Release 1.3's, then shift repair again      0.083 / 0.111 / 0.053 ns         52 + 153 + 8
=====  ==========================================  ===============================  ==============

t1 is kept. On release 1.3's layout sign-off's shift hold went from 0.134 / 0.068 / 0.028
ns to 0.196 / 0.106 / 0.049 ns, with functional hold, setup, skew and power unchanged and
802 hold cells (797). A second layout that differed only in the ECO order gave 0.023 ns
at the fast corner in the old order and 0.054 ns in the new. Release 1.4's figure is in
run 18.

The datapath reset tree
-----------------------

``flow/fanout_trees.tcl`` builds the datapath reset tree as 663 buffers on 4 levels, and
leaves nets that reach over 150 um to the layout tool's repair on purpose. The repair then
buffers nets ahead of set and reset pins that switching neighbours could throw, its noise
cures (``load_slew`` buffers), and adds buffers for fanout: +126 at the place stage, +54
at the clock tree stage and +30 at the global-route stage in release 1.3 (873 buffers, 31
deep), against 812 and 28 in release 1.2. The difference between the releases is the
clock tree stage: its setup repair had 80 failing ends in release 1.3 (2 in release 1.2),
removed 896 buffers, cures among them, and cured again in new places. The depth comes from
a chain of nine repeaters between the bypass mux at (1453, 733) um and a top buffer at
(1460, 1425) um, and 24 buffers sit within 20 um of the one that drives them, a later
cure stacked on an earlier one.

Recovery and removal do not need these buffers. With the noise cures off from the place
stage on, the tree held 704 buffers, 7 deep, with no slew, capacitance or fanout
violation, and the 4,622 datapath reset ends kept 1.42 ns of recovery at the slow corner
(1.94 ns with the cures) and 0.60 ns of removal at the fast corner (0.68 ns). The noise
analysis of that layout, however, flagged 85 nets ahead of reset pins or into blocks that
neighbours could throw (the worst to 0.86 of the supply), against one on release 1.3's.
A glitch on an asynchronous reset clears its register whatever the clock does, and
sign-off has no noise check, so the cures are kept where they stand. Curing once, on the
global routes only (trials 17d and 17f, a hook in ``tools/``), cut the tree to 795
buffers, 26 deep, but it changes the placement stage, and both rolls cost over 1 mW at
full load. Release 1.4 keeps release 1.3's tree: 874 buffers, 31 deep (run 18).

Hold cells at SRAM pins
-----------------------

The rise from 137 (release 1.2) to 228 (release 1.3) hold cells at SRAM data and address
pins comes from the clock tree stage's hold repair (132 data and 76 address pins in 1.3,
against 113 and 5), not from the ECO balance (+8) or the hold margin (0.1 ns in both).
Rerunning that stage of both releases, with the database saved just before the repair,
showed history SRAM address pins under the margin at the fast corner rise from 3 to 36 of
72, and the median data delay to them fall from 0.705 to 0.427 ns. Release 1.3's netlist
placed the history channels' address registers and address muxes beside the SRAM pins,
where release 1.2 had them about 400 um away behind repeaters. The clock side is the same
in both: the history SRAM clock pins hang under the history unit gate with no balance
buffer and arrive about 0.15 ns after the registers that launch their address and data,
and the SRAM needs 0.28 to 0.32 ns of hold at the fast corner, so every short path into
it needs padding. An earlier SRAM clock would mend it: 0.15 ns earlier would leave 90
pins under the margin instead of 137, 0.30 ns earlier 54 (estimates from the same slacks,
not tried on a layout, since it moves every SRAM read path too). Release 1.4 keeps the
trees and so the count.
