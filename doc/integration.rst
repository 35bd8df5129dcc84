Integration notes
=================

Henfield-DPP is delivered as a complete chip, ``dpp_chip``, with its pad ring, seal ring
and fill. You place it in a package or on a board, not inside another die, so the
hand-off views describe the chip at its bond pads. Pins, registers and packets are
specified in the Henfield-DPP interface document, and the pad order and bond pad
coordinates in the pad and supply map.

Hand-off views
--------------

``make views`` runs the layout through the finish and stream-out stages and copies every
view to ``build/handoff/``. ``make signoff`` makes the same views from a clean build
before it runs sign-off.

===========================  =============================================  ===========================================================
File                         Content                                        How it is made
===========================  =============================================  ===========================================================
``dpp_chip.gds``             Mask data, one top cell, with seal ring and    Stream-out of the final DEF with the kit's drawn cells,
                             fill                                           the kit's seal ring and the project's fill
``dpp_chip.lef``             Abstract of the 2,454 um square die as a       Written from the final layout at the finish stage
                             block, with its pins on the bond pads and the
                             core supply pins on the pad straps
``dpp_chip.v``               Final netlist with scan, fill cells left out   Written from the final layout at the finish stage
``dpp_chip_CORNER.lib``      Timing models: ``slow`` at 1.08 V and 125 C,   Written from the final layout at the finish stage, one
                             ``typ`` at 1.20 V and 25 C, ``fast`` at        corner per session, with that corner's SPEF and the
                             1.32 V and -40 C                               150 MHz functional constraints
``dpp_chip_CORNER.spef``     Parasitics at the same three corners           One extraction with the kit's nominal rules, capacitance
                                                                            scaled by 1.12 (slow), 1.0 (typ) and 0.88 (fast)
``dpp_chip.func.sdc``        Functional constraints, 120 MHz grade          Copied from ``constraints/``
``dpp_chip_150.func.sdc``    Functional constraints, 150 MHz grade          Copied from ``constraints/``
``dpp_chip.shift.sdc``       Scan shift constraints of each grade, which    Copied from ``constraints/``
``dpp_chip_150.shift.sdc``   differ only in the crossing bounds
``dpp_chip.*.tcl``           The bodies that the SDC files read: periods    Copied from ``constraints/``
                             by grade, modes, drivers, loads and derates
===========================  =============================================  ===========================================================

Note these limits of the views:

* The timing models cover the functional mode only. Their writer leaves out path
  exceptions with ``-through`` or ``-to``, so a model can be tighter than the chip.
* The fast model takes the SRAMs at 1.32 V and -55 C, the kit's only fast SRAM corner.
* Only capacitance differs between the three SPEF files. Resistance is nominal in all.
* The netlist holds the bond pads, corner cells and pad fillers, which have no timing
  model (224 instances in release 1.3, run 16).
* Each SDC file names its grade and reads the bodies from its own folder
  (``dpp_chip.grades.tcl`` with the periods, ``dpp_chip.func.tcl`` or
  ``dpp_chip.shift.tcl``, and ``dpp_chip.common.tcl`` with the board drivers and loads,
  the derates and the bounds on ``rst_n`` and ``sync``). ``make views`` copies them beside
  the SDC files. The timing models are written with the 150 MHz constraints, so use them
  at either grade with your own clock periods.

The stream-out is described in the stream-out, seal ring and fill document.

Supplies and power-up
---------------------

==========  ====  =======  ================  =================================================
Net         Pads  Nominal  Timing corners    Feeds
==========  ====  =======  ================  =================================================
``VDD``     5     1.2 V    1.08 V to 1.32 V  Core grid, SRAMs and the pad ring's ``vdd`` rail
``VSS``     5     0 V                        Core grid, SRAMs and the pad ring's ``vss`` rail
``IOVDD``   9     3.3 V    3.0 V to 3.6 V    Pad ring only
``IOVSS``   9     0 V                        Pad ring only
==========  ====  =======  ================  =================================================

Bond every supply pad. The five VDD and five VSS pads are the only way into the core
grid, and each joins the core ring through its own strap. IOVDD and IOVSS have no
connection to the core. The power of each workload is in the power and IR drop
document.

The chip has no power-on reset, so hold ``rst_n`` low while the supplies and clocks
come up. No supply order, ramp rate or inrush current has been derived or analysed for
this chip.

The testbench powers up as a board does, with ``test_mode`` and ``scan_en`` low. It
drives ``rst_n`` high at time zero and low at 1 ns, starts the clocks, holds the reset
for 200 ns after the last clock has started, and releases it. In the four-state
simulator, starting from unknown values, the host outputs are known from the fall of
``rst_n`` on, in the RTL and in the final netlist (``make check-output-states``).

Clocks and resets
-----------------

============  =====  ================  =========  ===========================================================
Clock         Mode   Frequency         Period     Relation
============  =====  ================  =========  ===========================================================
``clk_core``  func   120 MHz           8.333 ns   Same oscillator as ``clk_adc``; 150 MHz (6.667 ns) at the
                                                  faster grade
``clk_adc``   func   60 MHz            16.666 ns  Exactly half of ``clk_core``, any phase; 75 MHz (13.334 ns)
                                                  at the faster grade
``clk_host``  func   40 MHz            25.0 ns    Independent
``clk_core``  shift  20 MHz at most    50.0 ns    Clocks every flop, with ``clk_adc`` and ``clk_host`` unused
============  =====  ================  =========  ===========================================================

The constraints take every clock with a 50% duty cycle.

=====================================  ==================================================================
Event                                  Requirement
=====================================  ==================================================================
``rst_n`` low                          At least 200 ns, with all three clocks running
First command after ``rst_n`` rises    At least 16 ``clk_host`` cycles later
After a run-control packet             Hold ``host_cmd[4]`` low for 1 us, and until 1 us after the
                                       records of earlier reads have arrived (Henfield-DPP interface,
                                       Resets)
``sync``                               A rising edge loads the timestamp 2 to 3 core cycles later. Hold
                                       ``sync`` high and then low for at least two core cycles each.
=====================================  ==================================================================

``rst_n`` asserts at once in every domain and is released through a synchronizer in each.
``rst_n`` and ``sync`` are asynchronous at the pins, and the constraints bound their
paths inside the chip to one core period. The domain resets of a run-control packet are
described in the Henfield-DPP interface document (Resets). Each asserts and releases on
an edge of its own domain's clock, two edges after its pulse, so a front-end reset lands
between input FIFO writes, and a link reset moves ``host_evt_valid`` and
``host_evt_data`` only just after a ``clk_host`` edge, as the pin timing below asks.

Pin timing
----------

Every requirement is taken at the chip's pads, against the rising edge of the named
clock at its own pad. The constraints drive every input, clocks included, from a
``sg13g2_buf_4``, load every output with 10 pF, and derate cell and net delays by 5% in
both directions.

Functional mode:

=========================================  ============  ===============================================================
Pins                                       Clock         At the pads
=========================================  ============  ===============================================================
``adc_a_*``, ``adc_b_*``                   ``clk_adc``   Inputs change only from 1.5 ns to 7.5 ns after the edge
``host_cmd``, ``host_evt_ready``           ``clk_host``  Inputs change only from 2.0 ns to 10.0 ns after the edge
``host_evt_data``, ``host_evt_valid``      ``clk_host``  Outputs change no earlier than the edge and are valid 12 ns
                                                         after it, into 10 pF
``rst_n``, ``sync``                        none          Asynchronous
``test_mode``, ``scan_en``                 none          Held at 0
=========================================  ============  ===============================================================

Scan shift mode:

=========================================  ============  ===============================================================
Pins                                       Clock         At the pads
=========================================  ============  ===============================================================
Data inputs, ``scan_en``                   ``clk_core``  Inputs change only from 2 ns to 20 ns after the edge
``host_evt_data``, ``host_evt_valid``      ``clk_core``  Outputs change no earlier than the edge and are valid 30 ns
                                                         after it, into 10 pF
``sync``                                   none          Asynchronous
``test_mode``, ``rst_n``                   none          Held at 1
=========================================  ============  ===============================================================

``adc_a_*`` stands for ``adc_a_data`` and ``adc_a_frame``, and ``adc_b_*`` likewise. The
data inputs are ``adc_a_*``, ``adc_b_*``, ``host_cmd`` and ``host_evt_ready``. In scan
shift mode ``clk_adc`` and ``clk_host`` are unused.

Note that 10 pF is above the output pad's Liberty ``max_capacitance``. Its delay tables
reach 30 pF, and sign-off holds the load to their range.

Scan test
---------

Every flip-flop is a scan flip-flop on one of eight chains. To test the chip:

1. Set ``test_mode`` to 1 and keep it there. Every flop then runs from ``clk_core``
   through the test clock muxes, ``clk_adc`` and ``clk_host`` reach nothing, and the
   reset synchronizers pass ``rst_n`` straight through.
2. Pulse ``rst_n`` low with ``clk_core`` running, then keep it high for the rest of the
   test. The shift check holds it low for two ``clk_core`` cycles.
3. Set ``scan_en`` to 1 to shift. It opens every clock gate. Drive each chain's bit on
   its input pin and read its output pin, one bit per rising edge of ``clk_core`` at up
   to 20 MHz. A bit that enters before edge *k* leaves after edge *k* + *L* - 1, where
   *L* is the chain's length.

======  ===================  ======================  =======  ==============
Chain   Scan in              Scan out                Flops    Lockup latches
======  ===================  ======================  =======  ==============
0       ``adc_a_data[0]``    ``host_evt_data[0]``    740      2
1       ``adc_a_data[1]``    ``host_evt_data[1]``    737      2
2       ``adc_a_data[2]``    ``host_evt_data[2]``    737      2
3       ``adc_a_data[3]``    ``host_evt_data[3]``    737      2
4       ``adc_b_data[0]``    ``host_evt_data[4]``    739      2
5       ``adc_b_data[1]``    ``host_evt_data[5]``    738      2
6       ``adc_b_data[2]``    ``host_evt_data[6]``    738      2
7       ``adc_b_data[3]``    ``host_evt_data[7]``    737      2
======  ===================  ======================  =======  ==============

The lengths are those of release 1.3's layout (run 16), as written by the placement
stage to ``build/place/chains.txt``, and hold 5,903 flops in all, against 5,885 in
release 1.2 (run 14). The chains are stitched by location after the first global
placement. Each starts on flops of the ADC clock, passes those of the core clock and
ends on those of the host clock, with a lockup latch at each change of clock tree, and
none ends on the first stage of a synchronizer.

``make check-scan-shift`` shifts a random stream through all eight chains of the placed
netlist at 20 MHz and compares every bit that leaves. It has not been run on the final
netlist. The shift constraints leave ``scan_en`` free, so capture cycles at 20 MHz are
timed as well, but no test patterns exist and capture has not been simulated.

Northeast keep-out
------------------

The northeast corner of the core is kept free for a fuse bank of the next revision.
Its edges are those of the specification. The placement blockage around it is wider
on the west and south by the cells' own layer overhang, rounded up to whole sites and
rows, so that no well or implant shape of a cell reaches into the keep-out. Release 1.3
keeps release 1.2's keep-out, blockage and rows, and the floorplan check of run 16 found
them in place.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Keep-out, die frame        (1,655.64, 1,655.64) um to (2,086.56, 2,086.56) um
Keep-out, core frame       (1,292.76, 1,292.76) um to (1,723.68, 1,723.68) um
Size                       430.92 um square, a quarter of the core side
Placement blockage         (1,655.16, 1,651.86) um to (2,086.56, 2,086.56) um, die frame
Rows                       End at x = 1,655.04 um below y = 2,086.56 um, from the row
                           at y = 1,651.86 um up
Nearest cell shape         0.36 um west of the keep-out (NWell of a fill cell)
Nearest wire below Metal5  0.275 um west of the keep-out (Metal1 of a via)
=========================  ==========================================================

===============================  ====================================================================
Layers                           Inside the keep-out
===============================  ====================================================================
Cells and rows                   None
Activ, GatPoly                   Fill only
Metal1 to Metal4                 Fill only, in the regular 4.5 um pattern. Routing blockages keep
                                 wires out.
Metal5                           Fill only, in the regular 4.5 um pattern. Signals may cross, but
                                 none does.
TopMetal1, TopVia2, TopMetal2    Core grid straps and their vias
===============================  ====================================================================

A fuse bank can be placed against the keep-out's edges without breaking well or implant
spacing to the cells: NWell and pSD reach at most 0.30 um beyond a cell's left and right
edges and 0.39 um beyond its top, and the blockage keeps the cell edges at least
0.60 um away on the west and 3.78 um on the south.

``make check-keepout`` reads the final GDS and fails on any shape of a placed cell on
any layer, or any wire or via below Metal5, inside the keep-out. It reports both
clearances above, which were read from the release 1.3 GDS (run 16). The floorplan
stage builds the blockage and the shortened rows, so the layout needs no ECO for them.
The fill takes the keep-out from the layout's DEF, as described in the stream-out, seal
ring and fill document (Fill).

Henfield-DPP S
--------------

The derivative is delivered like ``dpp_chip``: ``make PART=dpp_chip_s views`` copies its
views to ``build/dpp_chip_s/handoff/``, named ``dpp_chip_s.gds``, ``dpp_chip_s.lef``,
``dpp_chip_s.v``, ``dpp_chip_s_CORNER.lib`` and ``dpp_chip_s_CORNER.spef``, beside the
same constraint files. The top cell and module are still ``dpp_chip``, and the pins,
pad order, supplies, clocks, resets, pin timing and scan chains are ``dpp_chip``'s, so a
board or tester written for ``dpp_chip`` serves the derivative once the bond pad
positions are changed. ``REVISION`` reads 0x0200 on both parts (interface document,
Registers).

==========================  ===============================================  ===============================================
Item                        ``dpp_chip``                                     Henfield-DPP S
==========================  ===============================================  ===============================================
Die                         2,454 um square, 6,022,116 um2                   2,333 um square, 5,442,889 um2
Core                        1,723.68 um square from (362.88, 362.88) um      1,602.72 um square from (362.88, 362.88) um
Pad slots, bond pad pitch   90.7 um, centres 90 um or 91 um apart            84.65 um, centres 84 um or 85 um apart
Bond pad coordinates        The pad and supply map, ``pad_table.rst``        ``pad_table_s.rst``, generated and checked the
                                                                             same way
History SRAMs               Eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``        Eight ``RM_IHPSG13_1P_256x32_c2_bm_bist``
Keep-out, die frame         (1,655.64, 1,655.64) to (2,086.56, 2,086.56) um  (1,564.92, 1,564.92) to (1,965.60, 1,965.60) um
Keep-out size               430.92 um square                                 400.68 um square
Placement blockage          From (1,655.16, 1,651.86) um                     From (1,564.44, 1,561.14) um
Nearest cell shape          0.36 um west of the keep-out                     0.36 um west of the keep-out
Nearest wire below Metal5   0.275 um west of the keep-out                    0.275 um east of the keep-out (Metal3 of a via)
==========================  ===============================================  ===============================================

The keep-out clearances of the derivative were read from its GDS by ``make
PART=dpp_chip_s check-keepout`` (run 24). The fuse bank planned for ``dpp_chip``'s
keep-out is 30.24 um narrower on each side here. Pin timing was signed off at both
grades on the derivative's own layout (run 24); its clock insertion delays differ from
``dpp_chip``'s by up to 0.31 ns (floorplan document, Core clock tree and Henfield-DPP S).

Open items
----------

The open items of the chip are listed in the project README (Open items). These concern
the hand-off in particular:

* No supply order or ramp has been analysed. The power-up reset has been simulated in
  four states from unknown values, not at transistor level.
* No scan test patterns exist, capture has not been simulated, and the shift check has
  run on the placed netlist only.
* Power is estimated from simulated activity at every corner, glitches at the typical
  corner only, and the I/O ring's IR drop is not analysed (power and IR drop document,
  What these analyses leave out).
