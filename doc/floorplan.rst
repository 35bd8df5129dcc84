Floorplan and power grid
========================

The chip is one flat level, ``dpp_chip``, on a square die of 2,454 um. The square core
of 1,723.68 um holds the ten SRAM macros, the standard cells and a keep-out in its
northeast corner. An 80-pad ring surrounds the core, and a TopMetal1 and TopMetal2 ring
between the two carries the core supply from the five VDD and five VSS pads. Releases 1.3
to 2.0 keep release 1.2's outline, pad ring, macro places, keep-out and grid, so the
figures of those sections hold for all of them. Releases 1.5 and 2.0 have new base
layers, and release 2.0 is laid out against the 150 MHz grade's constraints and signed
off at both grades: its placed cells, spare cells, clock trees and IR drop are its own
(run 22, trial 22e, and its recording build), where the sections below name that run;
figures that name earlier runs are those releases'.

.. figure:: layout.png
   :width: 100%
   :alt: Placed and routed dpp_chip, cells coloured by unit

   The placed and routed chip of run 22 (release 2.0), without fill, drawn from its DEF
   by ``make picture``. Standard cells are coloured by unit, the ten SRAMs
   are named and the northeast keep-out is hatched.

Outline
-------

The core side follows from a utilization of 53%, taken as the standard-cell area
(without fill, decap and taps) plus the SRAM area over the core area less the keep-out.
The keep-out is a square of a quarter of the core side, so it takes 1/16 of the core
and the side *S* is

.. math::

   S = \sqrt{\frac{16\,(A_\mathrm{cells} + A_\mathrm{SRAM})}{15 \cdot 0.53}}

The ten SRAMs take 830,292 um2. When the outline was set, the synthesized netlist held
22,061 cells of 444,377 um2 (run 01). Every flop is counted at the size of the scan flop
that will replace it (117,152 um2 more), and 8% of the cell area is added for the clock
tree and repair, which gives 597,080 um2 and *S* = 1,694.9 um. This is rounded up to
57 steps of 30.24 um (eight rows of 3.78 um and 63 sites of 0.48 um), so the core is
1,723.68 um and the planned utilization is 51.2%. You can print the same numbers for
any netlist with ``scripts/core_size.tcl`` (set ``NETLIST``, and ``ALLOWANCE_PCT`` to
change the 8%). The frozen side stays in the settings until the outline is released.

Scan, the clock tree, hold repair and tie cells came to more than the 8% allowance.
Release 1.3's layout (run 16) holds 644,838 um2 of standard cells, so its utilization is
(644,838 + 830,292) / (1,723.68\ :sup:`2` - 430.92\ :sup:`2`) = 53.0%, from the areas
that its sign-off run reports. Release 1.2 (run 14) held 643,987 um2, or 52.9%.

The die adds, on each side, the pad ring depth of 320 um (70 um seal-ring space, a
70 um bond pad and the 180 um pad) and 45 um for the core ring, and is rounded up to a
whole micron: 2,454 um. Twenty pads of 80 um between two 180 um corners need at least
2,260 um with the 1 um filler between every two pads, so the core and not the pad ring
sets the die. The core origin is placed at 362.88 um, a multiple of 3.36 um, so the
rows line up with the Metal1 and Metal2 tracks.

Placed cells
------------

Release 1.3's layout (run 16) holds 30,489 placed cells. This is the count that the
sign-off run reports, which takes every core cell but fill and decap. The 29 antenna
diodes are in it, while the 80 I/O pads, the corner, filler and bond pad cells of the pad
ring and the ten SRAMs are not. The kit has no tap cells, and the layout uses no decap
cells.
``scripts/cell_breakdown.py`` sorts every cell of the final DEF by its name and master
into exactly one category and writes the tables below (``make cell-report``) from the
release layout.

.. include:: cell_table.rst

Cells from synthesis keep their names, and their flops now use the scan flop masters.
The tie row counts the ties placed beside SRAM pins. The rebuffers are named after the
buffering step of the repair, and most of them split data nets that have more loads than
the library's fanout limit of 8. The script follows each rebuffer through logic to the
register, SRAM or pad inputs that it reaches, and the second table sorts the rebuffers
by the net they buffer.

Against release 1.2, the placed cells compare as follows. The cells from synthesis grew
with release 1.3's RTL, and the timing repair rebuilt no gates.

======================================  ====================  ====================
Category                                Release 1.2 (run 14)  Release 1.3 (run 16)
======================================  ====================  ====================
Cells from synthesis                    20,660                21,029
Scan lockup latches and their ties      32                    32
Rebuffers                               2,699                 2,553
Scan enable and reset tree buffers      1,714                 1,723
Slew, load and fanout buffers           428                   664
Gates rebuilt by timing repair          381                   0
Hold delay cells                        855                   797
Tie cells                               1,444                 1,444
Clock tree buffers and gates            2,106                 2,218
Antenna diodes                          30                    29
Placed cells                            30,349                30,489
Standard-cell area                      643,987 um2           644,838 um2
======================================  ====================  ====================

Scan enable and reset trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the scan enable tree held 1,112 buffers, up to 26 deep. Timing-driven
placement had built it as a ladder, each buffer taking seven loads and passing the net
on, because ``scan_en`` is a case constant in the functional mode and nothing priced its
depth. Placement now removes those buffers and builds a balanced tree of fanout 8 on the
scan enable net and on every reset net of more than 64 loads
(``flow/fanout_trees.tcl``), sized from load and wire and kept from later repairs. The
third table counts each tree's buffers and inverters and the depth of its loads. In
releases 1.3 and 1.4 (runs 16 and 18) the scan enable tree holds 876 buffers, 4 deep,
against 871 in release 1.2 (run 14). The layout tool's repair adds buffers ahead of reset
pins on long nets against noise from switching neighbours, at the place, clock tree and
global-route stages, so the datapath reset tree holds 874 buffers, 31 deep, in release
1.4 (873 in release 1.3), against 812 and 28 in release 1.2 and 839 and 22 in release
1.1. Recovery and removal would hold without them, but the noise analysis would not; run
17 gives the trace and why they stay.

Hold cells
~~~~~~~~~~

The last two tables sort the hold delay cells by the pins they delay and by the clock
gates ahead of their registers. "pad" stands for an input or output pad, and the
shallowest launch is paired with the deepest capture, which is the pair with the least
hold margin. Release 1.1's layout gave these tables (``doc/cell_table_release_1_1.rst``,
written by the same script from release 1.1's final DEF):

.. include:: cell_table_release_1_1.rst

Two thirds of release 1.1's 2,481 hold cells delayed scan data pins, and half of all
sat between registers behind two gates. Most came from the ECO's functional repair,
which padded ends that met the 0.1 ns margin narrowly, and the scan data pins are timed
in the functional mode too (run 12). Hold repair now pads only the ends below the
margin, and the clock tree is balanced, so release 1.2 (run 14) held 855, of which 418
delayed scan data pins. Release 1.3 (run 16) holds 797, release 1.4 (run 18) 805, and
release 2.0 (run 22) 467, because its clock trees arrive closer together at the fast
corner (0.117 ns of ``clk_core`` skew against 0.145 ns in release 1.5):

================================  ====================  ====================  ====================
Endpoint                          Release 1.2 (run 14)  Release 1.3 (run 16)  Release 1.4 (run 18)
================================  ====================  ====================  ====================
Scan data, shift                  418                   366                   368
Register D                        224                   137                   142
SRAM data in                      121                   145                   140
SRAM address                      16                    83                    88
Several kinds                     76                    66                    67
All                               855                   797                   805
================================  ====================  ====================  ====================

The scan chain order was not changed for shift hold, apart from keeping synchronizer
first stages off the ends of each tree's part of a chain. The cells at SRAM data pins
remain, because the SRAMs' input hold time is about 0.3 ns at the fast corner (see the
design review, C2). The rise at SRAM address pins, from 16 to 83 in release 1.3, comes
from the clock tree stage's hold repair on history SRAM address paths that release 1.3's
placement made 0.28 ns shorter, against an SRAM clock that arrives about 0.15 ns after
the registers that launch them (run 17).

You can break down any DEF with ``python3 scripts/cell_breakdown.py DEF --rst FILE``.
The script stops on a cell that fits no category, a master without a LEF view, a DEF
that it cannot read and a total that differs from the count of placed cells, and
``--expect-placed`` compares that count with a given figure. It also checks the spare
cells (see Spare cells), so a layout from before release 1.4 needs ``--no-spares``.
``--self-test`` breaks down a small sample layout, checks its hold rows, breaks down the
same sample with two spare clusters, and then expects each of 22 bad inputs to fail.

Spare cells
-----------

Release 1.4 places spare gates in the base layers, so that a later change of function
can be made in the metal layers alone. ``flow/spares.tcl``, whose settings stand at its
top, inserts them at the end of the global-route stage, once the clock trees are built
and the other cells have been placed, repaired and legalized, and legalizes them into the
free sites around their points.
Each spare belongs to a cluster that also holds the tie cells of its inputs. Release 1.5
keeps the plan on its new base layers. The figures in this section come from release
1.5's layout (run 20), except where run 18 (release 1.4) is named.

Kinds
~~~~~

A base cluster holds one gate of each kind that the common small changes call for. A
dense cluster serves a larger change in the logic most likely to change, and its mix
follows release 1.4.1's change to the register file, which is mostly decoding and
selection.

==============  ===================  ============  =============
Kind            Master               Base cluster  Dense cluster
==============  ===================  ============  =============
Inverter        ``sg13g2_inv_1``     1             4
NAND2           ``sg13g2_nand2_1``   1             0
NAND4           ``sg13g2_nand4_1``   0             2
NOR2            ``sg13g2_nor2_1``    1             3
NOR3            ``sg13g2_nor3_1``    0             1
AND2            ``sg13g2_and2_1``    0             1
AND4            ``sg13g2_and4_1``    0             1
OR2             ``sg13g2_or2_1``     0             2
AND-OR          ``sg13g2_a21oi_1``   1             1
OR-AND          ``sg13g2_o21ai_1``   1             0
XOR             ``sg13g2_xor2_1``    1             0
Mux             ``sg13g2_mux2_1``    1             2
Buffer          ``sg13g2_buf_2``     0             1
All                                  7             18
==============  ===================  ============  =============

Every gate has the smallest drive but the buffer, because a metal change drives local
loads and small cells cost the least area and leakage. Where a kind is missing, an
inverter completes it (an AND2 from a NAND2, a buffer from two inverters).

The spares include no flip-flops. A spare flop would stay off the clock tree with its
clock and data tied, and it could not be marked dont_touch like the gates, because a
dont_touch flop stops the tree builder. Once a metal change joined it to a clock leaf, it
would load a balanced leaf, and its hold could not be repaired, since a metal change adds
no hold cells. It would also sit outside every scan chain. Release 1.4.1 needs no new
state: the counters are cleared through their own clock gates and data paths, and the
``REVISION`` register reads a constant. A change that needs new registers is therefore a
change of the base layers.

Number
~~~~~~

A metal revision is meant to absorb one change of the size of release 1.4.1's in one of
the units most likely to change, and fixes of a few gates anywhere else. Release 1.4.1
needs about 40 gates within 150 um of the register file, which the cell report measures
from the centre of the register file's cells:

=======================  ======  ======================  ======================  ======================
Kinds                    Needed  Within 150 um (run 18)  Within 150 um (run 20)  Within 150 um (run 22)
=======================  ======  ======================  ======================  ======================
Inverter                 10      10                      14                      17
NOR2                     6       7                       10                      13
NOR3 or NOR4             2       2                       2                       4
NAND4 or AND4            6       7                       7                       12
OR2                      5       6                       6                       8
MUX2                     5       7                       6                       9
AND2 or AND3             2       3                       3                       4
A21O or A21OI            1       4                       5                       5
Buffer                   2       3                       3                       4
=======================  ======  ======================  ======================  ======================

With half again in reserve, such a unit needs about 60 gates within reach, which four
dense clusters of 18 and one base cluster of 7 give. The five units most likely to
change (the register file ``u_core.u_regs``, the command receiver ``u_core.u_cmd_rx``,
the sequencer ``u_core.u_sequencer``, the event builder
``u_core.u_datapath.u_event_builder`` and the host transmitter ``u_core.u_host_tx``)
take 16 dense clusters, or 288 gates. The base grid adds a cluster of 7 to each of its
bins with logic, so that a small fix finds each kind near any logic cell: 46 bins and
322 gates in release 1.4, 44 and 308 in release 1.5, 47 and 329 in release 2.0. Release
1.4 held 610 spare gates, 1.9% of its 31,295 placed cells, with 188 tie cells; release 1.5
holds 596, 1.93% of its 30,882, with 184; release 2.0 holds 617, 1.95% of its 31,619,
with 190.

Places
~~~~~~

The script divides the core into 8 by 8 bins of 215.46 um and counts the logic cells of
each bin from the legal placement. Every bin with 10 logic cells or more gets a base
cluster at its centre. Each bin is also cut into quarters of 107.73 um, and of the
quarters that hold 40 cells or more of the five units the 16 with the most get a dense
cluster at the centre of those cells, so the dense clusters sit over the logic that they
serve. From release 2.0, three of the 16 stand at the centre of the register file's
cells, one quarter apart north to south, and the 13 busiest other quarters take the rest.
At 150 MHz the register file's cells lie a median 166 um from their centre, in two groups
of quarters with the centre between them; the busiest quarters' clusters alone left 9
inverters and 4 OR2 gates within reach of it, and one cluster at the centre no more (run
22). Release 1.4's placement had 16 such quarters; release 1.5's has 18, and before the
limit of 16 its 632 spare gates were 2.04% of the placed cells (run 20). The script reads the
SRAMs, their halos and the keep-out's placement blockage from the database, and every
cluster point keeps 15 um clear of them and of the core edge. The SRAM strips are the
macros themselves, which block Metal1 to Metal4; the channels between them hold history
and FIFO logic and take clusters like any other logic. Where a bin's centre falls
inside, its cluster moves to the nearest clear logic cell of the bin. The legalizer puts
the cells into free sites near their point. In run 20 the farthest cell of a cluster lies
13.2 um from the cluster's centre in the median cluster and 25.6 um in the worst
(``d1005``); in run 18, 12.5 and 52.8 um.

A cell in a bin whose cluster stands at the centre lies within half the bin's diagonal,
152 um, of it. In run 20, 99.9% of the logic cells lie within 150.4 um of a cluster, and
the farthest, 337.6 um away, is a rebuffer (``rebuffer2674``); in run 18 the figures were
148.4 um and 256.2 um, a buffer of the layout tool's repair in a bin that held fewer than
10 logic cells when the spares went in. Logic cells
are here the cells from synthesis and the rebuffers, repair, hold and tree buffers, and
not the clock tree, tie cells and antenna diodes.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Each spare input is tied to an ``sg13g2_tielo`` of its own cluster, at most eight inputs
to a tie cell (the library's fanout limit), and each output is left open. A metal change
lifts an input off its tie net and wires it to the new signal. The spares are inserted
after the scan stitch and hold no flops, so no scan chain passes through them. Every
spare gate, tie cell and tie net is marked dont_touch, which keeps the later repairs, the
clock tree stage and hold repair from sizing, buffering or removing them, and no spare is
on a clock net. Note that the database refuses to disconnect or delete a dont_touch cell
or net, so the metal change must clear the mark on those that it rewires.

The spares go in after the clock trees and the global-route stage's repairs on purpose,
and every other cell is locked while they are legalized. Up to that point the layout is
the one that the same netlist gives without spares; only the detailed routing and the
ECO stage see them. Run 17 records the earlier places that were tried. Inserted ahead of
the place stage's repair, the spares shifted the placement and the tree builder made a
51-level tree with 1,723 hold cells. Inserted after that repair, or after the tree, with
no other cell moved, they still changed the tree: the tree builder's result depends on
the number of cells in the design, and made 2,299 clock buffers with the spares against
2,154 without, which raised full-load power to 27.40 mW. Inserted after the tree, the
global-route stage's repair then took another course (175 cones rebuilt) and idle power
rose to 1.979 mW. At the end of the global-route stage they cost no power.

You can find every spare by its name:

=============  ==========================  =========================
Object         Name                        Example
=============  ==========================  =========================
Base cluster   ``bCCRR``                   ``b0402``
Dense cluster  ``dCCRR``                   ``d0803``
Spare gate     ``spare_CLUSTER_KIND_N``    ``spare_d0803_nand4_1_0``
Tie cell       ``spare_CLUSTER_tieN``      ``spare_d0803_tie0``
Tie net        ``spare_CLUSTER_lowN``      ``spare_d0803_low0``
=============  ==========================  =========================

CC and RR are the column and row of the bin (base) or quarter (dense), counted from the
southwest corner of the core, and KIND is the master's name without ``sg13g2_``.

Results
~~~~~~~

The utilization of the specification is the standard-cell area without fill, decap and
taps plus the SRAM area, over the core less the keep-out (2,785,381 um2).

===================================  ====================  ====================  ====================
Figure                               Release 1.4 (run 18)  Release 1.5 (run 20)  Release 2.0 (run 22)
===================================  ====================  ====================  ====================
Spare gates in base clusters         322 in 46 clusters    308 in 44 clusters    329 in 47 clusters
Spare gates in dense clusters        288 in 16 clusters    288 in 16 clusters    288 in 16 clusters
Spare tie cells                      188                   184                   190
Spare cell area                      7,348 um2             7,178 um2             7,434 um2
Utilization without spares           52.96%                52.73%                53.67%
Utilization with spares              53.23%                52.98%                53.94%
Leakage of spares and ties, typical  0.079 uW              0.077 uW              0.080 uW
===================================  ====================  ====================  ====================

``make cell-report`` counts the spares by kind and by cluster, measures the distances
above and the reach of the register file, and gives the utilization with and without the
spares. On the final DEF it fails when a spare has been resized, an input is open or on
a net that no tie cell of its cluster drives, an output drives a load, a tie net reaches
any other pin (so a buffer on it is caught), or a cluster differs from its kit in the
script. It also fails when a logic cell lies more than 350 um from every cluster, when
99.9% of them do not lie within 170 um, or when the register file's reach falls short of
the table. ``make check-power`` gives the leakage of the spares and their ties as a group
of its own, and fails if they draw internal or switching power, since a tied spare never
toggles. ``make picture`` frames each cluster.

Pad ring
--------

The pads follow the pad and supply map exactly. Each side is read from the map's table
and placed from the corner named in its heading, and a missing, extra or unknown pad
stops the stage. Signal pads are found through the port on their ``pad`` pin, and the
supply pads of each kind are taken in name order.

Each side has 1,814 um between its corners, so every pad sits in a slot of 90.7 um.
Pad positions are rounded to whole microns, which leaves gaps of 10 um or 11 um that
the I/O fillers close. No two pads abut, because some supply pads break the design rules
when they touch another pad. The ``sg13g2_Corner`` cells fill the corners, and a
``bondpad_70x70`` is placed 70 um outside every pad, 5 um in from its left edge.

The pad ring rails (``vdd``, ``vss``, ``iovdd``, ``iovss``) are joined by abutment and
connected to VDD, VSS, IOVDD and IOVSS. IOVDD and IOVSS feed the pad ring alone and have
no grid of their own. Their rails run through every pad, filler and corner cell, and in
the drawn cells they close into whole rings on Metal3 to TopMetal1 (TopMetal2 is broken
at some pads). Bond pad placement makes a TopMetal2 pin of the net on the bond pad of
each of their nine pads, and these pins are where the two nets are fed.

Macros
------

Every macro has a 10 um halo, and the standard-cell rows are cut back to it. All SRAM
pins are on one long edge, which faces south in R0 and north in MX. Positions below are
the lower-left corners, relative to the core origin, as the stage places them.

==============  ===========  ===============  ==============  ===========
Row             Orientation  Lower edge (um)  West column     East column
==============  ===========  ===============  ==============  ===========
1 (north)       R0           1,512.00         channel 3       channel 7
2               MX           1,251.18         channel 2       channel 6
3               R0           1,039.50         channel 1       channel 5
4 (south)       MX           778.68           channel 0       channel 4
==============  ===========  ===============  ==============  ===========

The history block is two columns of 416.64 um with a 20.16 um gap, 20.16 um clear of the
west core edge and 20.34 um below the north edge. Rows 1 and 2 turn their pins into
one shared channel of 69.48 um, rows 3 and 4 into another, and rows 2 and 3 stand back
to back 20.34 um apart. The west column holds bus A's channels 0 to 3 and the east column
bus B's 4 to 7, so each column is on the side of its ADC bus. Channel 0 and 4, the
first pair in the sequencer's order, sit in the south row nearest the front end, and
the channel number rises to the north. Each wrapper's capture flops belong in the
channel in front of its read-data pins.

The event FIFO pair stands against the east core edge (20.05 um clear), south of the
history block's band, beside the host logic and the east pads. ``u_sram_low`` faces
south (R0) at a lower edge of 601.02 um and ``u_sram_high`` faces north (MX) at
393.12 um, both at 1,000.80 um, around one shared channel of 70.93 um.

The northeast keep-out is 430.92 um square. It carries a placement blockage and
routing blockages on Metal1 to Metal4, and no row enters it (the row whose rail runs
along its south edge is trimmed as well). The grid crosses it on TopMetal1 and
TopMetal2, and signals can cross it on Metal5.

The kit's cells draw NWell and pSD up to 0.30 um beyond their left and right edges and
NWell up to 0.39 um beyond their top. The placement blockage is therefore wider than the
keep-out by that overhang, rounded up to whole sites and rows: one 0.48 um site on the
west and one 3.78 um row on the south, from (1,655.16, 1,651.86) um. The 115 rows that
run into it end at 1,655.04 um. Releases 1.0 and 1.1 had the blockage at the keep-out's
edge, and release 1.1 widened it by an ECO on the routed database. The integration notes
give the final clearances.

Power grid
----------

=============  ==========  ===========  ===========  =====================================
Layer          Direction   Width (um)   Pitch (um)   Use
=============  ==========  ===========  ===========  =====================================
Metal1         horizontal  0.44         3.78         Standard-cell rails
Metal5         horizontal  2.0          15           Over each SRAM, across its Metal4 pins
TopMetal1      vertical    4.0          60           Core straps, VDD and VSS 30 um apart
TopMetal2      horizontal  4.0          60           Core straps, VDD and VSS 30 um apart
TopMetal1/2    ring        10.0         15           Core ring, 10 um outside the core
=============  ==========  ===========  ===========  =====================================

Over each SRAM the Metal5 straps connect to ``VDD!`` and ``VDDARRAY!`` (both on VDD)
and to ``VSS!`` on Metal4, and are joined to the TopMetal1 straps above. Signals are
routed on Metal1 to Metal5 only.

TopMetal2 lines of 5 um or more must keep 5 um apart wherever they run side by side
for over 50 um (TM2.bR). The ring lines are 10 um wide and 5 um apart, the core
straps stay below 5 um, and the pad straps keep 5 um from every other grid shape, so the
rule holds without a spacing table in the technology LEF.

Pad straps
~~~~~~~~~~

VDD is the outer ring line and VSS the inner one. Inside every pad the ``vdd`` rail
(TopMetal1, 140 um to 158 um from the outer edge of the pad) lies outside the ``vss``
rail (160 um to 178 um). Each VDD and VSS pad is joined to its own ring line by one
10 um strap. Wherever a strap passes a rail or ring line of the other net, it does so on
the other TopMetal layer, so vias are placed only where a strap meets its own net:

=======  ============  ==========  ==================================================
Net      Sides         Strap       TopVia2 arrays
=======  ============  ==========  ==================================================
VDD      west, east    TopMetal2   On the outer ring line
VDD      south, north  TopMetal2   None, because the strap runs into the ring line
VSS      west, east    TopMetal2   On the pad's ``vss`` rail and on the inner ring line
VSS      south, north  TopMetal1   On the inner ring line
=======  ============  ==========  ==================================================

A VDD strap starts on the pad's own TopMetal2 ``vdd`` pin. The via arrays follow the
``viagen67`` rule of the technology LEF (0.9 um cuts at a 1.96 um pitch), so a 10 um by
10 um crossing holds 5 by 5 cuts. Each strap is placed as near the middle of its pad
as it can be while keeping 5 um from every other VDD and VSS shape on its layer. This
keeps its via arrays away from those of the core straps, and the stage log gives the
offset of each strap. If no such place exists within the pad, the stage stops.

The part of each strap over its pad is a pin of the net, so the core supply enters at
the five pads of each net. Note that the grid builder warns that the grid is cut off
from the pads, because it checks the grid before the straps are drawn.

IR drop
-------

Static drop must stay within 1.6% of 1.2 V at full-load power. The grid is sized for
80 mW, the top of the 30 mW to 80 mW estimate, spread over the cells by area, with the
five pad pins of each net as the sources. With the synthesized netlist spread evenly
over the core, the estimate of run 04 gave:

=======  ==============  ==========  =======
Net      Worst drop      Share       Limit
=======  ==============  ==========  =======
VDD      4.87 mV         0.41%       1.6%
VSS      4.64 mV         0.39%       1.6%
=======  ==============  ==========  =======

The drop grows linearly with power, so the grid meets the limit up to about 310 mW.
At 350 mW the VDD drop is 1.78% and the estimate fails, as it should. Note that the
estimate leaves out the pads' own current and the real placement, and that the
sign-off run repeats it with the workload's power. On release 1.3's layout (run 16) the
sign-off run found 2.09 mV (0.174%) on VDD and 2.29 mV (0.190%) on VSS.

Current density
---------------

Every piece of the core grid must carry no more than the average DC current that the
technology LEF allows it (``DCCURRENTDENSITY AVERAGE``). These are the limits of the
kit's process specification (section 2.15, Maximum Current Densities), which hold for
11 years at 105 C. The specification gives the cut limits per via, and so the check
reads the LEF's cut values per cut:

=====================  ================
Layer                  DC limit
=====================  ================
Metal1                 1 mA/um
Metal2 to Metal5       2 mA/um
TopMetal1              15 mA/um
TopMetal2              16 mA/um
Via1 to Via4           0.4 mA per cut
TopVia1                1.4 mA per cut
TopVia2                10 mA per cut
=====================  ================

For lines narrower than 0.36 um (Metal1) and 0.3 um (Metal2 to Metal5) the
specification allows a fixed 0.36 mA and 0.6 mA. The check still multiplies the width
by the density, which is stricter there.

Running the check
~~~~~~~~~~~~~~~~~

The check runs on the released layout and rebuilds nothing:

.. code-block:: sh

   make em-vcd                 # full-load activity of the final netlist
   make check-em               # currents, drops and build/targets/em.txt
   make check-em-selftest      # the check must fail on bad limits and outputs
   make io-supply              # I/O supply currents, build/targets/io_supply.txt
   make io-supply-selftest

Add ``PART=dpp_chip_s`` for the derivative. ``CORNER`` (slow, typ or fast) picks the
Liberty and SPEF, and ``GRADE`` (120 or 150) the functional constraints and the bench
period of ``make em-vcd``. ``VCD`` names another activity dump. The defaults, the fast
corner and the 150 MHz grade, are expected to draw the most power.

``make em-vcd`` simulates the final netlist in the full-load workload and dumps its
activity over the bench's measurement window (``scripts/full_load_vcd.py``). ``make
check-em`` then reports each instance's power from that dump in the timer, with the
corner's Liberty and SPEF and the grade's constraints, as the power analyses do
(``scripts/em_power.py``), and runs ``scripts/em_grid.tcl`` in the router, because plain
OpenROAD cannot read the final database. The script gives every instance its power from
that report, checks that every cell with signal pins has one, and solves VDD and VSS
with the static solver. Each net is fed
at the pins of its five pad straps, as in the IR drop estimate, and the script stops if
a net has fewer feeds than supply pads. SRAM power counts. The pad cells are left off the
core grid, because the power analysis gives one figure per cell and a pad's figure is
mostly output current from IOVDD. Their vdd share is left out with them: in the Liberty
about 1 nW of leakage per pad and at most 0.27 pJ per output edge and 0.075 pJ per input
edge, and the switching of the nets that the input pads drive into the core.

``scripts/em_report.py`` reads the solver's current of every resistor and places it in the
grid. A wire piece is judged on the width of the widest shape that holds it, measured
across the piece. Where the piece crosses from one shape into another, the narrowest of
those widths is used. The resistors of one via array run side by side, so their currents
are added and divided by the array's cuts. The report gives the worst ratio of current to
limit for each layer and via layer of each net, with its place, and the worst and average
drop over the cell pins. The check fails if a ratio exceeds 1, if a layer in the grid has
no limit in the LEF, if fewer than 95% of the pins take activity from the dump, or if any
output file is missing or cannot be read. The self-test passes only if the check fails with
every limit divided by 100, without TopMetal1's limit, with one broken line in the current
file and without the VSS current file, and passes on the unchanged run.

Results
~~~~~~~

Run 27 repeated the check on release 2.2's layouts: worst ratios 0.052 (``dpp_chip``)
and 0.063 (Henfield-DPP S), again on the south VDD pad's TopMetal2 strap, and worst drops
of 8.84 and 5.70 mV on VDD and 4.81 and 4.48 mV on VSS (the power and IR document,
Current density of the core grid). The figures below are release 2.1's.

Run 26 checked both layouts of release 2.1 at the fast corner with the 150 MHz
constraints and the full-load activity, the corner and grade of the highest total power
(the power and IR document, Power at every corner). Every layer is far within its limit:

===================================  =====================  =====================
Figure                               ``dpp_chip``           ``dpp_chip_s``
===================================  =====================  =====================
Power on the core grid               44.21 mW (33.49 mA)    43.01 mW (32.59 mA)
Of which the ten SRAMs               3.39 mW                3.13 mW
Worst ratio, TopMetal2               0.051                  0.062
Worst ratio, TopMetal1               0.035                  0.046
Worst ratio, Metal1 to Metal5        0.035 (Metal5)         0.031 (Metal5)
Worst ratio, any via layer           0.044 (TopVia1)        0.030 (TopVia2)
VDD drop, worst and average          5.84 mV, 1.70 mV       8.84 mV, 1.55 mV
VSS drop, worst and average          4.86 mV, 1.41 mV       4.81 mV, 1.54 mV
===================================  =====================  =====================

The most heavily loaded piece on both parts is the TopMetal2 strap of the south VDD pad
(``gen_core_supply[1].u_vdd``), 10 um wide, which carries 8.18 mA on ``dpp_chip`` and
9.87 mA on the derivative. The tables of every layer are ``runs/power/em_*_fast_150.txt``.
Each instance's power comes from the timer's report, as in the power analyses; the
router's own power engine gave 28% less sequential power on the same inputs, and a first
run with it gave ratios of 0.043 and 0.051 (run 26).

The derivative's worst VDD drop, 0.67% of 1.32 V, lies in a strip about 20 um wide along
the west halo of the event FIFO's ``u_sram_high`` (x from 1,213 to 1,232 um, y from 941
to 1,017 um). It is well under the 1.6% limit. These drops are larger than those of the
sign-off ``ir`` check (0.193% on the derivative's VDD at 150 MHz), which solves at the
typical corner with its own activity and solver and feeds each rail at more shapes; the
two were not reconciled.

I/O supplies
~~~~~~~~~~~~

The nine host outputs (``sg13g2_IOPadOut30mA``) sit on the east side and drive the
specification's 10 pF at IOVDD, 3.6 V at the fast corner. ``scripts/io_supply.py`` counts
each output's edges in the full-load dump and takes the average current as C * V * f, where
f is the rate of rising edges for IOVDD and of falling edges for IOVSS. The worst case has
every output toggle on every ``clk_host`` edge, 20 MHz of rising edges at 40 MHz. The
supply rails run through every pad cell, so each output is fed by the nearest supply pad
of the net on either side along the ring, in inverse proportion to their distance. Both
parts have the same pad order, and their figures differ by less than 0.05 mA:

=============================  ====================  ====================  =====================
Supply pad                     Position              Full load (mA)        Worst case (mA)
=============================  ====================  ====================  =====================
``gen_io_supply[2].u_iovdd``   South 20              1.45                  3.49
``gen_io_supply[3].u_iovdd``   East 20               1.11                  2.99
``gen_io_supply[2].u_iovss``   East 1                2.05                  4.99
``gen_io_supply[8].u_iovss``   North 20              0.52                  1.49
=============================  ====================  ====================  =====================

The figures are those of ``dpp_chip`` in run 26. The other 14 I/O supply pads
carry no output current in this model. All outputs together draw 2.56 mA in the workload and
6.48 mA in the worst case. The kit's I/O documentation gives the output drivers' DC
strength (30 mA nominal, up to 47.8 mA at the fast corner for the 30 mA pad) but no
current limit per supply pad or per I/O cell, so these currents are not analysed against
a limit. The ring's IOVDD rail is 51 um wide on Metal3 to TopMetal1 and 45 um on
TopMetal2 in every cell, which the LEF's limits allow 1,791 mA. IOVSS allows 2,039 mA.
The worst case takes 0.2% of either.

The currents are averages. While the whole bus switches on one edge, each driver can
draw up to its drive strength for a few nanoseconds, which the model does not cover.
The pads' own internal current and the input pads are not counted.

Signal nets
~~~~~~~~~~~

Neither the technology LEF nor the kit's documents give an RMS or peak current limit
(``ACCURRENTDENSITY`` or a table in the process specification), so signal-net
electromigration is not judged.

Core clock tree
---------------

The free-running part of ``clk_core`` is a short trunk, and everything below a clock gate
is built only where that gate's registers are. The clock enters at the north side's
twelfth pad, between the history block and the keep-out. Samples flow from the ADC
capture in the southwest through the sequencer, differentiator and reset detector to
the baseline and history, then through the shaper poles, peak and event builder to the
event FIFO and the host logic in the east. The units of that flow surround the middle
of the core, so the trunk runs straight from the core edge below the pad to the
centroid of the datapath flops, which the clock-tree stage computes from the placement.

Every gate that the root drives is moved, before the tree is built, to the trunk point
nearest the centroid of its own sinks. Gates that share a point are set up to 24 um to
either side of the trunk, and the cells are legalized. The tree builder then buffers the
root over the trunk and builds each gated tree from its gate out to the unit, so that
the long wires to a unit toggle only while its gate is open. Each unit (the history,
the baseline, the differentiator, the reset detector, each pole and the peak) has a
gate of its own ahead of its stage and bank gates. The enable of the baseline's unit
gate is the OR of every enable below it, so no lower gate loses an edge. From release
2.0 the history's is the OR of two registers set a cycle ahead from the look-ahead, the
busy readers, the starting refits and the SRAM reads still settling, which cover every
enable below it; its 34-term OR gave the worst enable slack of release 1.5, 1.005 ns at
120 MHz, about -0.66 ns at 150 MHz. Flops whose input can only change on a known condition (the sequencer's channel
flags, the register block's strobes, the look-ahead enables, the FIFO read pointers)
are gated on exactly that condition. In release 1.3 (run 16) the root is left with 42
gates, 59 flops (the synchronizers, the timestamp's low count and the single look-ahead
flops of some units) and four other sinks. The sequencer's read state, valids and
channels, 10 of release 1.2's 69 root flops (run 14), now sit behind a gate.

The builder clusters at most eight sinks under a driver (the library's fanout limit)
and balances the whole tree, the gated branches with the rest, without spending skew on
the data paths. From release 1.5 on it has no bound on the span between two tree cells,
and a clock transition limit of 0.15 ns while it builds, so the leaves aim at 116 ps on
the register clock pins. On release 1.5's placement a bound of 160 um gave chains of
single-fanout repeaters, 2,327 clock buffers up to 27 levels deep, and the libraries'
own aim of 84 ps put ``sg13g2_inv_8`` on 390 leaves; the clock trees cost 0.95 mW more
at full load than release 1.4's, and the layout missed three release 1.4 targets (run
20). In release 1.1 it spent 0.78 ns of skew on them, and the repairs after
it kept that. The tree still leaves the free-running flops and the flops right behind
unit gates early, because their paths from the pad hold fewer cells than those through
two or three gates, and it makes the history unit, whose registers lie farthest from the
pad, the latest. ``flow/clock_balance.tcl`` then holds the early branches back. It walks
the tree from the root and puts one ``sg13g2_buf_1``, at its loads, in front of the
highest tree cell whose whole branch is early and stays about 0.15 ns clear of the
latest sink. Where a leaf drives early and late sinks, the early ones get a buffer of
their own. It repeats until every sink is within 0.25 ns of the latest, once after the
tree on the placement estimate, and once on the global routes after the repairs there.
The SRAM clock pins are balanced with the registers.

The routed tree differs from the estimate by up to 0.16 ns (run 15), so the ECO stage
balances each clock once more on the extracted arrivals of every corner, before its
functional repairs. There ``clk_core`` is held within 0.28 ns by ``sg13g2_buf_1``, and
``clk_adc`` and ``clk_host`` within 0.15 ns and 0.12 ns by ``sg13g2_buf_2`` in steps of
0.08 ns, with their SRAM clock pins left alone. A ``sg13g2_buf_1`` in front of a leaf of
eight flops adds about 0.3 ns at the slow corner, more than those two windows.

Clock nets run on Metal4 and Metal5 only, whose resistance is a third of Metal2's. On
the lower layers the history unit's small tree buffers drove wires that detoured
between the SRAMs, and their delay after routing strayed by up to 0.3 ns from the
estimate that the tree was balanced on (run 13).

Each gate's enable setup is reported on its own, because a gate on the trunk sees its
clock earlier than the flops that launch its enable, and the balance delays some of
those flops. The figures below are from ``make clock-report`` on release 2.0's layout
(run 22), one corner to a session, with the 150 MHz constraints; at 120 MHz each enable
has 1.666 ns more. Insertion delay is the latest arrival at a register
or SRAM clock pin, counted from the clock edge at the board, so it includes the input
pad. *Max from pad* leaves the pad out.

.. include:: clock_table.rst

The target since release 1.2 is 0.40 ns of ``clk_core`` skew at the slow corner over the
registers and the SRAM clock pins, and the table's skew covers both. Release 2.0 has
0.272 ns, against 0.328 ns in release 1.5 (run 20) and 0.281 ns in release 1.4 (run 18),
and its ``clk_adc`` and ``clk_host`` skews of 0.160 ns and 0.117 ns stay below release
1.2's 0.211 ns and 0.165 ns, which the Release 1.4 targets keep. The worst enable at the
slow corner at 150 MHz is a status counter's gate in the register file, with 1.310 ns of
slack; the history unit's gate, release 1.5's worst, is no longer among the lowest. The
host clock's insertion delay from its pad, 1.692 ns at the slow corner, is the figure that
the specification limits to 3.5 ns. The tree and the gating are built as in release 1.5:
no unit needed a region or a new branch of the tree for its paths at 150 MHz. A region
that held the shaper, peak and event builder east of the history SRAMs left the tree
builder's sinks 2.13 ns apart and was not kept (run 22, trial 22d).

Henfield-DPP S
--------------

The derivative Henfield-DPP S (``PART=dpp_chip_s``) is built by the same stage scripts
from the same settings, except for the three figures of its part file,
``flow/parts/dpp_chip_s.tcl``: the 256x32 history SRAM, its 256 words and the core side.
Everything else below follows from the rules of the sections above applied to the
smaller core, and the floorplan check (``make PART=dpp_chip_s check-floorplan``) holds
the derivative to the same rules as ``dpp_chip``. The figures come from the derivative's
layout of run 24 unless named.

Outline
~~~~~~~

The derivative's first synthesis gives 23,272 cells of 466,845 um2, 1,627 um2 less than
``dpp_chip``'s 23,374 cells, from the history's narrower addresses. With the scan flops
and the 8% allowance, ``scripts/core_size.tcl`` gives a side of 1,564.0 um. The
allowance fell short on every release so far, so the side is taken instead from release
2.0's placed cells and spares, 672,081 um2 (the specification, Henfield-DPP S, Outline):
with the ten SRAMs' 588,441 um2 the side at 53% is 1,592.8 um, and 53 steps of 30.24 um
give a core of 1,602.72 um. The die adds 2 x (320 + 45) um and rounds up to 2,333 um,
5,442,889 um2, 37,111 um2 under the specification's ceiling of 5,480,000 um2 and 90.4%
of ``dpp_chip``'s die. One step more would give a 2,363 um die and miss the ceiling, so
the derivative has no outline step to spare: its standard cells may grow by 2.35% at
most. The pad ring needs at least 2,259 um (2,260 um as counted above), so the core
still sets the die. The core origin is again 362.88 um.

Pad ring
~~~~~~~~

The pad order, the supply pads and the bond pad placement are ``dpp_chip``'s. Each side
has 1,693 um between its corners, so each pad sits in a slot of 84.65 um, and the gaps
of 4 um or 5 um between pads are closed by I/O fillers. The bond pad coordinates are in
the pad and supply map (Henfield-DPP S). ``clk_core`` keeps the north side's twelfth
pad, now at x = 1,293 um, which faces the strip between the history block and the
keep-out.

Macros
~~~~~~

The stage's rules place the 118.78 um tall SRAMs as follows, relative to the core
origin:

==============  ===========  ===============  ==============  ===========
Row             Orientation  Lower edge (um)  West column     East column
==============  ===========  ===============  ==============  ===========
1 (north)       R0           1,462.86         channel 3       channel 7
2               MX           1,273.86         channel 2       channel 6
3               R0           1,134.00         channel 1       channel 5
4 (south)       MX           945.00           channel 0       channel 4
==============  ===========  ===============  ==============  ===========

The columns stand at 20.16 um and 456.96 um. The block is 853.44 x 636.64 um, or
873.6 x 657.72 um from the core's northwest corner, with pin channels of 70.22 um and
rows 2 and 3 back to back 21.08 um apart. The event FIFO pair keeps the east edge
(x = 879.84 um), with ``u_sram_low`` (R0) at 737.10 um and ``u_sram_high`` (MX) at
529.20 um around a 70.93 um channel. Its west edge lies only 6.24 um east of the history
block's, so the band between the pair's top and the block's bottom is the only way from the
block's east side to the south and west. The floorplan stage opens that band to a pin
channel wherever the pair comes within one of the block: the top edge, 874.07 um, lies
70.93 um below the history block's bottom, and the two 10 um halos are 50.93 um apart
(the design review, Derivative plan, D1). With release 2.1's 40 um band, global route on
release 2.2's netlist left 178 gcell edges there with more wires than free tracks, and
detailed routing ended with a short at the pair's northwest corner and 134 antenna
violations; with the wider band 4 such edges are left after the repairs and detailed
routing ends clean (run 27). ``dpp_chip``'s pair lies 127.20 um east of its block and
keeps the 40 um band. Beside the block in one band, the pair would need 1,616.48 um
against the 1,602.72 um core; the check's self-test places it below an 833 x 480 um
block, the figure of the first plan, and sees the check fail.

The keep-out is 400.68 um square, from (1,564.92, 1,564.92) um, with its placement
blockage from (1,564.44, 1,561.14) um; 107 rows are trimmed at it. The strip between the
history block's east halo and the keep-out is 318.44 um wide, against 409.16 um on
``dpp_chip``, and bus A's west core edge stays clear of macros.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is ``dpp_chip``'s: straps of 4 um at a 60 um pitch on TopMetal1 and TopMetal2,
the 10 um core ring, Metal5 straps over the SRAMs and one strap from each of the five
VDD and five VSS pads. About the same current now enters a grid with 7% shorter sides,
and sign-off finds 0.157% on VDD and 0.230% on VSS at 120 MHz, 0.193% and 0.283% at
150 MHz, against 0.169% and 0.195%, 0.208% and 0.240% on ``dpp_chip`` (run 24; the design
review, Derivative plan, D8). That is under a fifth of the 1.6% limit, so the pitch
stays.

Clock trunk and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk runs from below the ``clk_core`` pad at (1,293.0, 1,965.0) um to the
datapath flops' centroid at (1,153.8, 891.5) um, against (1,363.0, 2,086.0) to
(1,280.0, 1,144.7) um on ``dpp_chip``; the 42 root gates stand on it as before.

The spare grid keeps bins of about ``dpp_chip``'s size, the core side over 215.46 um
rounded, so the derivative has 7 by 7 bins of 228.96 um. On an 8 by 8 grid, bins of
200.34 um, 54 bins held logic and the spares came to 666 gates, 2.13% of the placed
cells, over the plan's 2% (run 24, first layout). On the 7 by 7 grid 43 bins take a base
cluster, and with the 16 dense clusters (13 in the busiest quarters, three at the
register file's centre) the derivative holds 589 spare gates and 182 tie cells.
``dpp_chip``'s core gives 8 bins as before, so its spares are unchanged.

The derivative's placed cells by origin (``make PART=dpp_chip_s cell-report``, run 24):

.. include:: cell_table_s.rst

and its clock trees at the three corners, with the 150 MHz constraints
(``make PART=dpp_chip_s clock-report``, run 24):

.. include:: clock_table_s.rst

The first global route of the derivative, before its spares, left 1,242 gcell edges
over their adjusted capacity by 3,093 tracks, all with free tracks (``dpp_chip``:
1,496 by 3,734); after the repairs and spares, 16 edges held more wires than free
tracks, and detailed routing closed with no violation (the design review, Derivative
plan, D7).

Running the stage
-----------------

The floorplan stage reads the synthesized netlist and writes ``floorplan.odb`` and
``floorplan.def`` to ``build/floorplan`` (or ``RESULTS_DIR``). The scripts are plain
OpenROAD Tcl and the router runs them; tools/README.rst gives the command for each step.

================================  ==================================================
Script                            Purpose
================================  ==================================================
``flow/floorplan.tcl``            Outline, pad ring, macros, keep-out and grid
``flow/pad_ring.tcl``             Pad placement from the pad and supply map
``flow/pdn.tcl``                  Supply nets, grid, ring and pad feeds
``flow/floorplan_settings.tcl``   Sizes, margins and grid settings
``flow/parts/*.tcl``              Each part's history SRAM, depth and core side,
                                  generated by ``scripts/design_files.py``
``scripts/core_size.tcl``         Core side from a netlist
``scripts/ir_estimate.tcl``       Static drop at full load (``DATABASE``, ``REPORT_DIR``)
``scripts/check_floorplan.py``    Floorplan rules, with ``--self-test``
``flow/cts.tcl``                  Trunk, gate placement and clock trees
``flow/clock_balance.tcl``        Balance of the early branches, after the tree, on the
                                  global routes and in the ECO
``scripts/clock_report.tcl``      Insertion delay, skew and gate enables of one corner
``scripts/clock_table.py``        Table of the three corners (``doc/clock_table.rst``)
================================  ==================================================

Run the check with ``openroad -python -exit scripts/check_floorplan.py
build/floorplan/floorplan.def --self-test``. It holds every macro clear of the other
macros' halos and of the keep-out, checks each channel to within 4 um of its width,
the macro orientations and channel order, the pads on their sides in the map's order,
a filler between every two pads, utilization against 53%, and the TopMetal2 rule.
The keep-out's placement blockage must cover the keep-out grown by the cells' overhang.
The self-test then spoils a copy of the floorplan six ways (an SRAM in its neighbour's
halo, a turned SRAM, two swapped pads, the FIFO pair off the east edge, an SRAM in the
keep-out and a blockage cut back to the keep-out's edge) and passes only if each one
fails.

The picture is drawn with KLayout from the DEF, because OpenROAD's ``save_image``
wrote no file for a design read from a DEF.
