Run 11: keep-out ECO and release 1.1
====================================

The specification keeps the core's northeast corner free of cells for a fuse bank. In
the release 1.0 layout the placement blockage ended exactly at the keep-out, and the
rows stopped at the last whole site before it, 0.12 um short. The kit's cells draw
NWell and pSD up to 0.30 um beyond their left and right edges and NWell up to 0.39 um
beyond their top, so the cells at the east ends of the trimmed rows reached 0.12 um into
the keep-out. The new layer-level check (``make check-keepout``) read the release 1.0
GDS and failed::

    keep-out: cell shapes inside on NWell.drawing 31/0: 114, reaching 0.120 um in
    keep-out: cell shapes inside on pSD.drawing 14/0: 2, reaching 0.120 um in
    keep-out: instances inside by cell: sg13g2_fill_2 87, sg13g2_fill_1 22, sg13g2_sdfrbp_1 4, sg13g2_buf_8 1
    keep-out: wire and via shapes below Metal5 inside: 0
    keep-out: FAIL, 116 cell shapes of 114 instances and 0 wire and via shapes below Metal5 inside the keep-out

Fix
---

The fix is an ECO on the signed-off 1.0 database, so that ``make`` still rebuilds that
database from the unchanged RTL, constraints and layout scripts. ``flow/keepout_eco.tcl``
runs in ``build/keepout``. It widens the placement blockage by the overhang rounded up
to whole sites and rows (one 0.48 um site on the west, one 3.78 um row on the south),
shortens the 115 rows that run into the wider blockage, and takes the fill out. It then
frees only the five cells that overlap the blockage, holds every other cell in place,
and legalizes. The 16 nets of the moved cells lose their wires and are routed again
incrementally. Fill is inserted again, and the database is extracted, finished and
streamed with seal ring and fill by the same scripts as release 1.0.

==========================================================================  ========  ========
Cell moved                                                                  Master    Distance
==========================================================================  ========  ========
``u_shaper.gen_pole[3].u_pole.gen_bank[2].entry[17]``                       sdfrbp_1  34.98 um
``u_shaper.gen_pole[3].u_pole.gen_bank[6].entry[22]``                       sdfrbp_1  19.38 um
``u_shaper.gen_pole[3].u_pole.gen_bank[7].entry[17]``                       sdfrbp_1  23.16 um
``u_shaper.gen_pole[3].u_pole.gen_bank[7].entry[22]``                       sdfrbp_1  0.48 um
``clkbuf_leaf_1_u_core_u_datapath_u_shaper_gen_pole_3__u_pole__0011_``      buf_8     4.26 um
==========================================================================  ========  ========

The router ended with no violation and no antenna violation, so no repair round and no
timing repair were needed. The sign-off configuration of the ECO
(``signoff/dpp_chip_keepout.toml``) compares its layout with the 1.0 database: logic,
ports, netlist, clock tree (the moved leaf buffer excepted, with its reason), pins, pin
order and outline are unchanged. It reports ``cells_moved`` 5 and ``nets_rerouted`` 21,
the 16 nets of the moved cells and 5 neighbouring nets that the router shifted.

Release 1.1
-----------

Commit ``81b9a1a`` was cloned into an empty folder, with ``build/`` linked to an empty
folder, and ``make signoff`` was run at the pinned 8 layout threads. It rebuilt release
1.0 from the RTL to GDS, ran the keep-out ECO on its final database, proved both final
netlists equal to the RTL, ran ``signoff`` on ``signoff/dpp_chip.toml`` and on
``signoff/dpp_chip_keepout.toml``, and ran the project's own checks on the ECO's layout.
``signoff run signoff/dpp_chip_keepout.toml --release`` then ran on the same build. The
1.0 DEF and GDS are byte for byte those of release 1.0, and the ECO's DEF and GDS byte
for byte those built earlier in the working tree.

============================================  ==========================================
Step                                          Result
============================================  ==========================================
``make signoff``: ``dpp_chip.toml``           ``SIGNOFF PASS``, 30 checks passed
``make signoff``: ``dpp_chip_keepout.toml``   ``SIGNOFF PASS``, 31 checks passed (frozen
                                              and goals included)
``make signoff``: own checks                  All passed, keep-out included
``signoff ... --release`` on the ECO          ``SIGNOFF PASS`` under the release bars,
                                              31 checks passed, nothing open
============================================  ==========================================

The testbench of this run powers up in functional mode, so the "before" column is the
1.0 layout measured with this run's testbench. Power figures are estimates (typical
corner, zero-delay activity).

==========================================  ================  ================
Figure                                      Release 1.0       Keep-out ECO
==========================================  ================  ================
Keep-out check                              FAIL, 116 shapes  PASS
Nearest cell shape to the keep-out          0.120 um inside   0.360 um clear
Cells moved, nets rerouted (sign-off)       n/a               5, 21
Setup slack, all modes and corners (ns)     0.244             0.244
Hold slack, all modes and corners (ns)      0.090             0.090
clk_host insertion from its pad, slow (ns)  2.10              2.10
Wire length (um)                            2,230,447         2,230,781
Vias                                        247,418           247,438
Full-load power, sign-off (mW)              37.647            37.648
Standard cells, full load (mW)              26.503            26.504
Standard cells, two-channel (mW)            9.007 (34.0%)     9.007 (34.0%)
Standard cells, idle (mW)                   1.789 (6.7%)      1.789 (6.7%)
Static drop, VDD / VSS                      0.166% / 0.195%   0.166% / 0.195%
==========================================  ================  ================

The sign-off timing reports of both layouts start their worst setup and hold paths at
the same registers, away from the keep-out. The
two-channel ratio reads 34.0% against 33.9% in run 10 because the functional power-up
moves every workload window by 500 ns, on the 1.0 layout as well.

Kit's extra DRC rules
---------------------

The kit's extra rules ran once on the ECO's GDS, outside ``make signoff``, as
``signoff run signoff/dpp_chip_keepout_extra.toml --only drc -j 4``: the command of
``make extra-drc``, on 4 cores, with time-outs doubled to six hours a part. The
sign-off command cuts them into six parts. The run read the working tree's GDS, which
equals the release's byte for byte.

======  ==========================================  =====  =======  =========
Part    Rules                                       Count  Markers  Run time
======  ==========================================  =====  =======  =========
extra0  All others (fill, Activ, GatPoly, implants  179    0        122 min
        and the rest)
extra1  LU.a                                        1      0        19 min
extra2  LU.d                                        1      0        9 min
extra3  LU.d1                                       1      0        9 min
extra4  LU.c, LU.c1                                 2      0        93 min
extra5  Metal, via and slot rules                   88     0        6 min
======  ==========================================  =====  =======  =========

Every part finished and found no marker, and the run ended with ``PASS drc 3 of 3
items passed, 7580 s``. The main deck ran beside them and passed as in the sign-off runs,
with the 1,044 ``Pad.fR`` markers where a bond pad meets its I/O cell noted and not
counted. Run times are from each part's command file to its report, with four parts at
a time on one core each, beside the other runs of the session. The main sign-off
configurations keep ``extra_rules = false``, as the command allows for a release of
over 10,000 cells.
