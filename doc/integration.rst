Integration notes
=================

Henfield-DPP is delivered as a complete chip, ``dpp_chip``, with its pad ring, seal ring
and fill. You integrate it on a board or in a package, not inside another die, so the
hand-off views describe the chip at its bond pads.

Hand-off views
--------------

``make views`` rebuilds every view from a clean checkout and copies them to
``build/handoff/``.

===================================  ====================================================
View                                 Content
===================================  ====================================================
``dpp_chip.gds``                     Final layout with seal ring and fill
``dpp_chip.lef``                     Abstract of the die with its bond pads as pins
``dpp_chip_slow.lib``                Timing view at 1.08 V, 125 C
``dpp_chip_typ.lib``                 Timing view at 1.20 V, 25 C
``dpp_chip_fast.lib``                Timing view at 1.32 V, -40 C
``dpp_chip.v``                       Final netlist, with scan
``dpp_chip_slow.spef`` (and typ,     Extracted parasitics at each corner
fast)
``dpp_chip.func.sdc``                Functional constraints
``dpp_chip.shift.sdc``               Scan shift constraints
===================================  ====================================================

Each timing view is written in a session with one corner loaded, so that the fast view
carries the fast clock-to-output delays.

Supplies
--------

The core runs at 1.2 V from five VDD and five VSS pads, which are its only supply feeds.
The I/O ring runs at 3.3 V from nine IOVDD and nine IOVSS pads. Bond every supply pad.
The pad order is in the pad and supply map.

Clocks and resets
-----------------

``clk_core`` and ``clk_adc`` must come from one oscillator, so that ``clk_adc`` runs at
exactly half the core rate. Their phase is free. ``clk_host`` is independent. Hold
``rst_n`` low for at least 200 ns with all three clocks running, and send no command for
16 ``clk_host`` cycles after it rises.

Pin timing
----------

=================================  ===============================================
Pins                               Board timing that the chip is closed against
=================================  ===============================================
``adc_a_*``, ``adc_b_*``           Valid 1.5 ns to 7.5 ns after ``clk_adc`` at its pad
``host_cmd``, ``host_evt_ready``   Valid 2 ns to 10 ns after ``clk_host`` at its pad
``host_evt_data``, ``valid``       Valid within 12 ns of ``clk_host`` at its pad, 10 pF
``rst_n``, ``sync``                Asynchronous
=================================  ===============================================

Every input is closed against a board driver equal to ``sg13g2_buf_4``.

Test
----

Scan needs ``test_mode`` = 1 and a clock on ``clk_core`` of at most 20 MHz. Hold
``rst_n`` high while you shift. The eight chains enter on ``adc_a_data[3:0]`` and
``adc_b_data[3:0]`` and leave on ``host_evt_data[7:0]``. Their lengths are in the chain
report, ``build/place/chains.txt``. Each chain starts on the ADC clock's flops, passes the
core's and ends on the host link's, with a lockup latch at each change of clock tree.
