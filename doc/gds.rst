Stream-out, seal ring and fill
==============================

The mask data of each part is one GDS file with a single top cell, ``dpp_chip``. It
holds the routed design, the kit's drawn cells, pads and SRAMs, the seal ring and the
fill. You make it from the finished layout with ``make gds``, which runs ``flow/gds.py``
in KLayout and writes ``build/gds/dpp_chip.gds``. For Henfield-DPP S, ``make
PART=dpp_chip_s gds`` runs the same script on the derivative's layout and writes
``build/dpp_chip_s/gds/dpp_chip.gds``, which ``make PART=dpp_chip_s views`` hands off as
``dpp_chip_s.gds``. The script takes nothing from the part but the layout's DEF and the
history SRAM named by the part's settings, so both parts get the same seal ring, fill
patterns and keep-out margins. It prints each step as it goes and takes a few minutes.

The seal ring figures below were read from release 2.1's GDS files (run 26), and release
2.2's files were made by the same script from the new layouts on the same dies. The
density figures were read from release 2.2's GDS files (run 29).

Steps
-----

The script reads ``build/finish/final.def`` with the platform's LEF files and layer map,
and then replaces each abstract by the drawn cell from the kit's GDS. It stops with an
error if a placed cell has no drawing or was lost in the merge. The I/O library keeps its
cells under a gallery cell, which is pruned so that the pads stay.

The seal ring is the kit's ``sealring`` PCell with an edge box of 25 um on every side, so
its size follows the die:

==================  ===========  ===============  ============================
Part                Die (um)     Seal ring (um)   Metal rings (um)
==================  ===========  ===============  ============================
``dpp_chip``        2,454        2,404            2,389.6, from 32.2 to 2,421.8
Henfield-DPP S      2,333        2,283            2,268.6, from 32.2 to 2,300.8
==================  ===========  ===============  ============================

The seal ring's size is its outer edge on the passivation layer (9/0), and the metal
rings lie 7.2 um inside it. Both were read from the released GDS of each part (run 26).
The ring's shapes are placed in the top cell itself, because sign-off accepts extra
shapes only there. Pins are written on datatype 2 by the layer map, which is what the
kit's decks read, so no pin copy is needed.

Fill is drawn as plain boxes in the top cell on the filler datatype (22) of each layer.
The file is written without time stamps, so the same DEF gives the same bytes.

Fill
----

Fill is placed on fixed grids tied to the die origin. On each layer the largest pattern
is placed first, and each later pattern fills what is left at 0.8 um from the earlier
ones. A site is kept only if it lies at least 2 um inside the seal ring and touches no
keep-out, so on both parts the fill starts 39 um from the die edge. The die is worked in
tiles of 200 um on the layout's threads. Each tile reads 12 um beyond its edges and
keeps only the part of a site inside itself, so a site on a tile edge is drawn only when
both tiles keep it.

=================  ====================================  ==============  ===========
Layer              Pattern (um)                          Pitch (um)      Coverage
=================  ====================================  ==============  ===========
GatPoly (5/22)     4.9 x 4.9, then 2.2 x 2.2             5.8, then 3.0   71%, 54%
Activ (1/22)       4.5 x 4.5, then 1.8 x 1.8, centred    5.8, then 3.0   60%, 36%
                   under the GatPoly squares
Metal1 to Metal5   4.5 x 4.5, then 2.0 x 2.0             5.3, then 2.8   72%, 51%
Metal1             4.0 x 2.0 between the cell rails      4.8 x 3.78      44%
Metal2, Metal4     1.0 x 3.2 strips                      1.6 x 4.0       50%
Metal1, Metal3     3.2 x 1.0 strips                      4.0 x 1.6       50%
=================  ====================================  ==============  ===========

The GatPoly square extends 0.2 um past its Activ square on every side, which covers the
0.18 um end cap that the kit asks of GatPoly filler over Activ filler (GFil.j).
The Metal1 row pattern starts 0.89 um above each row edge, so that it keeps 0.67 um from
both 0.44 um rails. TopMetal1 and TopMetal2 need no fill, because the pads and the core
ring already exceed their global minimum of 25%.

The keep-outs and their margins are listed below. A margin is taken from the keep-out to
the fill shape.

================================  ============================  ============  ==============================
Keep-out                          Layers                        Margin (um)   Rule it covers
================================  ============================  ============  ==============================
Every placed cell, pad and SRAM   Activ, GatPoly                1.5           AFil.c, AFil.d, AFil.i, GFil.d
Pads, bond pads and SRAMs         Metal1 to Metal5              1.0           no fill over a macro or pad
Wires, pins and cell metal        same layer                    0.6           MFil.c (0.42)
Northeast keep-out                finer patterns, Metal1 to 4   0.6           window density
Northeast keep-out                finer pattern, Metal5         400           window density
================================  ============================  ============  ==============================

Device layers never lie over a cell, because sign-off rejects them there. Metal fill may
pass over standard cells at its spacing. The northeast keep-out (430.92 um square on
``dpp_chip``, 400.68 um on the derivative) holds no cells and no wires below Metal5.
Fill is not routing, so the keep-out takes the regular 4.5 um pattern on every metal but
none of the finer ones. Without fill there, the 800 um window over the corner of
``dpp_chip`` fell to 24.7% on Metal2 (minimum 25%), and with every pattern it rose to
75.2% on Metal5 (maximum 75%). On Metal5 the finer pattern also stays 400 um clear of the
keep-out, because its pads, straps and the open band inside the ring already carry much
metal there. With the regular pattern alone everywhere, the window in the middle of the
core fell to 24.4% on Metal5 (minimum 25%) once the core clock trunk changed the
routing. The keep-out and the row origin are read from the layout's DEF, so the
derivative's smaller keep-out needs no setting of its own.

Density
-------

The table gives the global density of each part's released GDS, drawn shapes and fill
together, against the kit's limits. Both files are those of release 2.2 (commit
``fa1fce8``), byte for byte the clean run's (run 28). The figures come from the kit's
density deck, run on both files as shown under Checks (run 29). The deck takes the die
as the chip area (6,022,116 um2 and 5,442,889 um2) and found no violation on either
part, so every 800 um window also meets the local limits of Activ (25% to 65%) and of
Metal1 to Metal5 (25% to 75%).

==========  ============  ==============  ============
Layer       ``dpp_chip``  Henfield-DPP S  Limit
==========  ============  ==============  ============
Activ       38.95%        39.11%          35% to 55%
GatPoly     20.97%        20.69%          15% or more
Metal1      45.44%        44.80%          35% to 60%
Metal2      37.60%        37.47%          35% to 60%
Metal3      53.71%        53.81%          35% to 60%
Metal4      55.89%        56.24%          35% to 60%
Metal5      53.12%        53.63%          35% to 60%
TopMetal1   34.54%        35.80%          25% to 70%
TopMetal2   28.39%        29.44%          25% to 70%
==========  ============  ==============  ============

The least margin is Metal2 on the derivative, 2.47 points above its minimum. The deck
checks every 800 um window but prints only the global figures, so the window densities
are not tabulated, and the share of the fill in each figure was not measured apart. The
GDS of releases 1.0 to 1.5 were not measured. The sign-off DRC, which includes the
density rules, passed on both files in the release run (run 28). Timing is signed off on
the routed DEF, which holds no fill, so the fill's capacitance is not in the timing
figures.

Checks
------

You can run the kit's density deck on its own in about eight minutes on two threads:

.. code-block:: sh

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/gds/dpp_chip.gds --topcell=dpp_chip --run_dir=build/gds/density \
       --density_only --density_thr=2

For the derivative, give ``--path=build/dpp_chip_s/gds/dpp_chip.gds`` and a run folder
under ``build/dpp_chip_s/``. The densities are printed at the end of the log in the run
folder, and the report database there lists any violation. The main deck runs with
``--mp=4 --density_thr=1 --disable_extra_rules --no_density`` in place of
``--density_only`` and takes about 35 minutes. Note that ``--density_thr`` also sets the
threads of each of the ``--mp`` processes, which otherwise take every core. Sign-off runs
both decks on the same file, so these runs are only for a quick look after a change to
the fill.
