Run 19: release 1.4.1, a change of function in metal alone
==========================================================

Release 1.4.1 changes the register file of release 1.4 on its spare cells: the five
status counters (``DROPS``, ``FRAME_ERR_A``, ``FRAME_ERR_B``, ``MISSING``, ``CMD_ERR``)
are cleared by a read of their own address, and ``REVISION`` at 0x1A reads 0x0001. Release
1.4's RTL, scripts, bench, model and cases stay as they are. The change is four patches in
``eco/`` that ``make rev141-src`` applies to a copy of the sources in
``build/rev141/src``: the RTL (``dpp_regs``), the interface document, the specification,
and the bench, model and cases. The copy's ``design.json`` names its own files and adds
five directed cases, each run after an existing case in the same run so that the bench
keeps twelve runs.

Clean rebuild and release
-------------------------

From a clean clone of commit ``4009a1e`` in the project's tree, with an empty ``build/``
and the pinned 8 layout threads, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release
1.4, proved its final netlist equal to the RTL and gave ``SIGNOFF PASS`` under the release
bars on ``signoff/dpp_chip.toml`` (30 checks passed, lock and record among them; frozen,
rebuilt, levels and faults not applicable), then passed every own check of release 1.4.
It went on with release 1.4.1: the patches on a copy, synthesis of the patched RTL, the
netlist change and the metal-only route on release 1.4's database, the GDS, the layer
compare (every base layer identical), equivalence with the synthesized patched RTL, and
``SIGNOFF PASS`` under the release bars on ``signoff/dpp_chip_1_4_1.toml`` (31 checks
passed, frozen, goals, lock and record among them; rebuilt, levels and faults not
applicable), and then every release 1.4.1 check (``make rev141-checks``). The build took
86 minutes. Both layouts equal the recording builds' to the last digit: the same
setup, hold and power figures, and the same netlist change. CI (``.ci/run``, 15 steps)
passed with an empty HOME on a clean clone of the same commit in 281 s. The console
output of both sign-off runs is in ``runs/signoff_excerpt.txt``.

Netlist change
--------------

No tool computes the patch. ``scripts/eco_change.py`` reads the new lines of the patched
``dpp_regs.sv``, states their gates in its header, finds the nets they join in release
1.4's final netlist by the registers and clock gates that synthesis keeps by name, and
maps each new gate onto the nearest free spare of its kind by the DEF's positions. Per
counter the clear pins of its own logic move to a new clear, ``clear_counters ||
read_clear[i]`` (and its complement), the clock gate's enable gains ``read_clear[i]``,
and a MUX2 at ``value[0]``'s D pin loads the counter's event during a read. ``REVISION``
ORs a decode of 0x1A into ``read_value[0]``'s D pin. Before the layout, the script
compares the 197 pins behind the edit with the patched RTL over random vectors.

==================================  ==========================================================
Figure (run 19)                     Value
==================================  ==========================================================
Spares used                         57 of 610: 21 INV, 11 NOR2, 11 OR2, 7 NAND4, 5 MUX2,
                                    1 AND4, 1 NAND2, from 11 clusters around the register file
Pins connected, new nets            245 pins, 57 nets
Nets changed                        128 (the new nets, the moved loads' nets, the spares' tie
                                    nets)
Nets rerouted                       143 in the flow (128 changed and 15 neighbours let go to
                                    clear 8 routing violations); 132 by sign-off's count
Cells added, removed, moved,        0, 0, 0, 0
resized
Longest distance, gate to its       332.6 um (an inverter of ``payload[3]``), median
logic                               57.7 um
==================================  ==========================================================

The full table of gates, spares and nets is ``build/rev141/edits/gates.txt``.

Metal only
----------

``flow/eco_metal.tcl`` reads release 1.4's final database, applies the edits (each
rewired spare input leaves its tie net, and the dont_touch mark comes off the pins that
move), holds every other net as special shapes, and routes only the changed nets, on
Metal1 to Metal3; where the router leaves violations, held nets within 1 um of them that
lie on Metal3 and below are let go and rerouted too. The finish stage's extraction and
views follow, and the GDS comes from the same stream-out script as release 1.4's.
``scripts/gds_layers.py`` compares the two GDS files layer by layer and fails if a base
layer differs; its self-test moves a base-layer shape and sees the failure.

======================  ==================  ====================================================
Mask                    XOR area (um2)      Why it changes
======================  ==================  ====================================================
Metal1 / its fill       27.9 / 121.6        spare pins lifted off the tie nets, new pin access
Via1                    14.2
Metal2 / its fill       1,738.9 / 1,805.6   new and rerouted nets
Via2                    39.0
Metal3 / its fill       1,749.5 / 1,991.1   new and rerouted nets
Via3                    1.6                 12 changed nets had wire on Metal4 in release 1.4
Metal4 / its fill       215.2 / 649.9       (the payload copies tapped, clear-tree nets that
Via4                    0.4                 lost loads, three tie nets); rerouted on Metal1 to
Metal5 / its fill       45.0 / 441.7        Metal3, they leave Metal4 and three leave Metal5
======================  ==================  ====================================================

Every layer below Metal1 (Activ, GatPoly, Cont, the implants and wells, and their fill)
is identical, and so are TopVia1, TopMetal1, TopVia2 and TopMetal2. Nine masks change,
Metal1 to Metal5 with their vias; keeping Metal4 and Metal5 would need the changed nets'
old wires trimmed and extended rather than rerouted, which the router does not do.

Verification
------------

- Equivalence (``make rev141-equiv``): the ECO's final netlist is equal to the
  synthesized patched RTL, with ``scan_en`` and ``test_mode`` held at 0; the same job on
  release 1.4's unchanged netlist fails, as it must (``make rev141-selftests``).
- The changed bench: 12 of 12 runs pass on the patched RTL (``make rev141-sim``) and on
  the ECO's final netlist (``make rev141-sim-netlist``); the patched model writes the 17
  cases again and they are equal (``make rev141-model``); a patch applied twice, a changed
  case and a case with no run to follow fail (``make rev141-selftest``). The locked bench
  still passes on release 1.4.
- Mutants: five hand mutants of the new logic (no clear on read, the event of the read's
  cycle lost, the clear on another counter's address, ``REVISION`` reading 0, the clear at
  the read's start instead of its capture) each fail at least two runs of the changed
  bench. The sign-off mutants check on the changed design catches 28 of 30 and 18 of 20,
  and its survivors lie outside the new logic: two registers without a reset (as in
  release 1.4), the ADC capture's ``pin_kept`` stuck at 1 (as in release 1.4, caught by
  ``make check-adc-capture``) and the event FIFO's ``draining`` without its reset, which
  the changed draw adds. Coverage on the changed design: 98.99% of lines, 98.03% of
  branches.
- Timing through the 57 spares (``make rev141-timing``), worst over the spares:

  =========  ===========  ============  ==========
  Mode       Corner       Setup (ns)    Hold (ns)
  =========  ===========  ============  ==========
  func       slow         0.527         0.865
  func       fast         5.462         0.316
  shift      slow         40.944        0.865
  shift      fast         45.879        0.316
  =========  ===========  ============  ==========

- The design review (Release 1.4.1 change) lists five findings of a reviewer who had no
  part in the change; two are in the interface document, one is a known limit (a counter
  read behind a link reset), and two are weaknesses of the bench.

Before and after
----------------

Release 1.4 figures are from run 18, release 1.4.1 figures from the recording build in
the project's tree on that layout (the same base, byte for byte).

=============================================  ========================  ========================
Figure                                         Release 1.4 (run 18)      Release 1.4.1 (run 19)
=============================================  ========================  ========================
Full-load standard-cell power                  26.546 mW                 26.548 mW
Two-channel standard-cell power                8.494 mW, 32.0%           8.495 mW, 32.0%
Idle standard-cell power                       1.967 mW, 7.4%            1.967 mW, 7.4%
Spare cells and ties, leakage                  0.079 uW                  0.080 uW
``clk_core`` skew, slow / typical / fast       0.281 / 0.149 / 0.104 ns  0.281 / 0.149 / 0.102 ns
``clk_adc`` skew, slow                         0.132 ns                  0.132 ns
``clk_host`` skew, slow                        0.125 ns                  0.125 ns
``clk_host`` insertion from its pad, slow      1.96 ns                   1.96 ns
Setup slack, sign-off, slow, functional        0.416 ns                  0.416 ns
Hold slack, functional, slow / typ / fast      0.226 / 0.166 / 0.073 ns  0.227 / 0.169 / 0.075 ns
Hold slack, shift, slow / typ / fast           0.185 / 0.098 / 0.047 ns  0.188 / 0.100 / 0.048 ns
Sign-off power, all cells, SRAMs and pads      37.651 mW                 37.653 mW
Hold cells                                     805                       805
Placed cells                                   31,295                    31,295
Free spare gates                               610                       553
=============================================  ========================  ========================
