Pad and supply map
==================

The ring holds 80 pads, 20 on each side, in the order of the previous part so that its
boards carry over. Signal inputs are ``sg13g2_IOPadIn`` and the nine host outputs
``sg13g2_IOPadOut30mA``. The core supply enters only through five ``sg13g2_IOPadVdd`` and
five ``sg13g2_IOPadVss`` pads, with at least one of each on every side. Nine
``sg13g2_IOPadIOVdd`` and nine ``sg13g2_IOPadIOVss`` pads feed the pad ring alone. Four
``sg13g2_Corner`` cells fill the corners, and I/O fillers close the gaps between pads.

Pad order
---------

The table below is the source of the ring. The floorplan stage reads it, places each
side from the corner named in its heading, and stops on a missing, extra or unknown pad.
Signals are named by their port and supplies by their net. Keep it the first table in
this file, because the stage takes the rows between the second and third table rule.

========  =====================  ====================  =====================  ====================
Position  West (south to north)  South (west to east)  East (south to north)  North (west to east)
========  =====================  ====================  =====================  ====================
1         ``clk_adc``            ``adc_b_frame``       IOVSS                  IOVDD
2         ``adc_a_frame``        ``adc_b_data[0]``     ``host_evt_data[0]``   IOVSS
3         ``adc_a_data[0]``      ``adc_b_data[1]``     ``host_evt_data[1]``   IOVDD
4         ``adc_a_data[1]``      ``adc_b_data[2]``     ``host_evt_data[2]``   VDD
5         ``adc_a_data[2]``      ``adc_b_data[3]``     ``host_evt_data[3]``   IOVSS
6         ``adc_a_data[3]``      IOVDD                 VDD                    IOVDD
7         IOVDD                  ``adc_b_data[4]``     ``host_evt_data[4]``   VSS
8         VDD                    ``adc_b_data[5]``     ``host_evt_data[5]``   IOVSS
9         ``adc_a_data[4]``      ``adc_b_data[6]``     ``host_evt_data[6]``   IOVDD
10        ``adc_a_data[5]``      VDD                   ``host_evt_data[7]``   VDD
11        ``adc_a_data[6]``      VSS                   VSS                    IOVSS
12        ``adc_a_data[7]``      ``adc_b_data[7]``     ``host_evt_valid``     ``clk_core``
13        VSS                    ``adc_b_data[8]``     ``host_evt_ready``     ``rst_n``
14        IOVSS                  ``adc_b_data[9]``     ``clk_host``           ``sync``
15        ``adc_a_data[8]``      IOVSS                 ``host_cmd[0]``        ``test_mode``
16        ``adc_a_data[9]``      ``adc_b_data[10]``    ``host_cmd[1]``        ``scan_en``
17        ``adc_a_data[10]``     ``adc_b_data[11]``    ``host_cmd[2]``        VSS
18        ``adc_a_data[11]``     ``adc_b_data[12]``    ``host_cmd[3]``        IOVDD
19        ``adc_a_data[12]``     ``adc_b_data[13]``    ``host_cmd[4]``        IOVSS
20        ``adc_a_data[13]``     IOVDD                 IOVDD                  IOVSS
========  =====================  ====================  =====================  ====================

Supplies
--------

Each VDD and VSS pad is joined to the core ring by one 10 um strap from its core-side
rail. VDD straps end on the outer ring line and VSS straps on the inner one. A strap
passes the other net's rails and ring line on the other TopMetal layer, so TopVia2
arrays are placed only where it meets its own net. The floorplan and power grid
document (Pad straps) gives the rule, and the core supply feeds below give the result
for each pad. The part of each strap over its pad is a pin of the net.

IOVDD and IOVSS have no connection to the core grid. Their rails run through every pad,
filler and corner cell, and each of their pads carries a TopMetal2 pin on its bond pad.

Bond pads
---------

Every pad has a ``bondpad_70x70`` placed 70 um outside it and centred on the pad's
middle, so every bond pad centre lies 105 um from the die edge (70 um of seal-ring
space and half the bond pad). The pads sit in slots of 90.7 um rounded to whole
microns, so neighbouring centres are 90 um or 91 um apart. A signal's port is the
bond pad's Metal5 shape, and a supply's port its TopMetal2 shape.

The tables from here on are generated from the layout's DEF by ``scripts/pad_map.py``,
so they show the ring that the floorplan stage placed. Release 1.3 keeps release 1.2's
ring, straps and bond pads, and in run 16 (release 1.3) ``make check-pads`` found these
tables and the pad order above in agreement with the floorplan.

.. include:: pad_table.rst

Checking the map
----------------

Run these commands from the project root after the floorplan stage:

.. code-block:: sh

   python3 scripts/pad_map.py --check
   python3 scripts/pad_map.py --self-test

The check compares the committed tables with ``build/floorplan/floorplan.def`` and the
pad order above with the pads of the DEF, and fails on any difference. Give another DEF
as the first argument to check it instead, for example ``build/finish/final.def``. The
self-test swaps two signal pads, turns an output pad into an input pad and removes a row
of cuts from a strap via, each in a copy of the DEF, and passes only if each change is
caught and the unchanged DEF passes. After a change to the ring, run
``python3 scripts/pad_map.py`` to rewrite the tables, and commit them with the change.

Henfield-DPP S
--------------

The derivative keeps this pad order, the supply pads and the bond pad placement on its
2,333 um die. Each side has 1,693 um between its corners, so the slots are 84.65 um
and neighbouring bond pad centres are 84 um or 85 um apart. Its tables, in the form of
those above, are in ``pad_table_s.rst``, generated by ``make PART=dpp_chip_s pad-table``
from the derivative's floorplan DEF and compared with it, and with the pad order above,
by ``make PART=dpp_chip_s check-pads``.
