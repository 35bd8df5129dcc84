Floorplan and power grid
========================

The chip is one flat level, ``dpp_chip``, on a square die of 2,454 um. The square core
of 1,723.68 um holds the ten SRAM macros, the standard cells and a keep-out in its
northeast corner. An 80-pad ring surrounds the core, and a TopMetal1 and TopMetal2 ring
between the two carries the core supply from the five VDD and five VSS pads. Release 1.3
keeps release 1.2's outline, pad ring, macro places, keep-out and grid, so the figures of
those sections hold for both releases. The placed cells, the clock tree and the IR drop
at sign-off are release 1.3's own (run 16).

.. figure:: layout.png
   :width: 100%
   :alt: Placed and routed dpp_chip, cells coloured by unit

   The placed and routed chip of run 16 (release 1.3), without fill, drawn from its DEF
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
release 1.3 (run 16) the scan enable tree holds 876 buffers, 4 deep, against 871 in
release 1.2 (run 14). The reset trees are rebuilt on the global routes by the router's
buffering of long wires ahead of reset pins against crosstalk, so the datapath reset tree
holds 873 buffers, 31 deep, against 812 and 28 in release 1.2 and 839 and 22 in release
1.1.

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
delayed scan data pins. Release 1.3 (run 16) holds 797:

================================  ====================  ====================
Endpoint                          Release 1.2 (run 14)  Release 1.3 (run 16)
================================  ====================  ====================
Scan data, shift                  418                   366
Register D                        224                   137
SRAM data in                      121                   145
SRAM address                      16                    83
Several kinds                     76                    66
All                               855                   797
================================  ====================  ====================

The scan chain order was not changed for shift hold, apart from keeping synchronizer
first stages off the ends of each tree's part of a chain. The cells at SRAM data pins
remain, because the SRAMs' input hold time is about 0.3 ns at the fast corner (see the
design review, C2). The rise at SRAM address pins, from 16 to 83, has not been traced.

You can break down any DEF with ``python3 scripts/cell_breakdown.py DEF --rst FILE``.
The script stops on a cell that fits no category, a master without a LEF view, a DEF
that it cannot read and a total that differs from the count of placed cells, and
``--expect-placed`` compares that count with a given figure. ``--self-test`` breaks down
a small sample layout, checks its hold rows, and then expects each of eleven bad inputs
to fail.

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
gate of its own ahead of its stage and bank gates. The enable of the history and
baseline unit gates is the OR of every enable below them, so no lower gate loses an
edge. Flops whose input can only change on a known condition (the sequencer's channel
flags, the register block's strobes, the look-ahead enables, the FIFO read pointers)
are gated on exactly that condition. In release 1.3 (run 16) the root is left with 42
gates, 59 flops (the synchronizers, the timestamp's low count and the single look-ahead
flops of some units) and four other sinks. The sequencer's read state, valids and
channels, 10 of release 1.2's 69 root flops (run 14), now sit behind a gate.

The builder clusters at most eight sinks under a driver (the library's fanout limit)
and balances the whole tree, the gated branches with the rest, without spending skew on
the data paths. In release 1.1 it spent 0.78 ns of skew on them, and the repairs after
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
those flops. The figures below are from ``make clock-report`` on release 1.3's layout
(run 16), one corner to a session. Insertion delay is the latest arrival at a register
or SRAM clock pin, counted from the clock edge at the board, so it includes the input
pad. *Max from pad* leaves the pad out.

.. include:: clock_table.rst

The release 1.3 target, as that of release 1.2, is 0.40 ns of ``clk_core`` skew at the
slow corner over the registers and the SRAM clock pins, and the table's skew covers both.
Release 1.3 has 0.270 ns, against 0.323 ns in release 1.2 (run 14), and its ``clk_adc``
and ``clk_host`` skews of 0.131 ns and 0.114 ns stay below release 1.2's 0.211 ns and
0.165 ns. The worst enable at the slow corner is still the history unit's own gate, with
1.207 ns of slack (0.712 ns in release 1.2). Its enable is the OR of 34 signals from its
look-ahead, readers, banks, pointers and SRAM wrappers. The host clock's insertion delay
from its pad, 1.953 ns at the slow corner, is the figure that the specification limits
to 3.5 ns.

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
``scripts/core_size.tcl``         Core side from a netlist
``scripts/ir_estimate.tcl``       Static drop at full load (``DATABASE``, ``REPORT_DIR``)
``scripts/check_floorplan.py``    Floorplan rules, with ``--self-test``
``scripts/floorplan_picture.py``  Picture of the floorplan (``DEF``, ``IMAGE``)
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
