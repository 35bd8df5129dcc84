Run 26: density and seal ring of release 2.1's GDS
===================================================

The stream-out, seal ring and fill document gave one density table, taken with the
kit's density deck on run 09's layout, and the derivative had none. This run measures
both parts' released GDS the same way, so that the document's figures belong to release
2.1 (commit ``bd432d1``). Nothing was built or changed. The GDS files are those of the
release build, and ``dpp_chip``'s is release 2.0's byte for byte.

==============  =======================================  ====================================
Part            GDS                                      MD5
==============  =======================================  ====================================
``dpp_chip``    ``build/gds/dpp_chip.gds``               ``bcf8d9aac18d6e75ffd8ecdc423799dd``
Henfield-DPP S  ``build/dpp_chip_s/gds/dpp_chip.gds``    ``714e56fdcd82c51ffdca9d76e1d2df70``
==============  =======================================  ====================================

The deck ran once for each file, one after the other, with ``--density_only
--density_thr=2`` and the top cell ``dpp_chip``, as that document's Checks section
shows. It took 507 s on ``dpp_chip`` and 438 s on the derivative. Both runs
ended with these lines and an empty report database:

.. code-block:: text

   Using EdgeSeal.boundary (39/4) for chip area: 6022116.0 um^2.
   Metal2     Density % = 37.70%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

   Using EdgeSeal.boundary (39/4) for chip area: 5442889.0 um^2.
   Metal2     Density % = 37.37%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

=========  ====================  ====================  ====================  ===========
Layer      ``dpp_chip``          ``dpp_chip``          Henfield-DPP S        Limit
           run 09                run 26                run 26
=========  ====================  ====================  ====================  ===========
Activ      38.8%                 38.94%                39.08%                35% to 55%
GatPoly    21.0%                 20.99%                20.70%                15% or more
Metal1     45.2%                 45.58%                44.80%                35% to 60%
Metal2     37.9%                 37.70%                37.37%                35% to 60%
Metal3     54.2%                 53.74%                53.97%                35% to 60%
Metal4     56.5%                 56.18%                56.14%                35% to 60%
Metal5     53.5%                 53.01%                53.71%                35% to 60%
TopMetal1  34.5%                 34.54%                35.80%                25% to 70%
TopMetal2  28.4%                 28.39%                29.44%                25% to 70%
=========  ====================  ====================  ====================  ===========

On ``dpp_chip`` no layer moved by as much as half a point from run 09's layout to release
2.1's. On the derivative TopMetal1 and TopMetal2 are about one point higher, since the
same pads take a larger share of the smaller die, and Metal2 keeps the least margin of
either part, 2.37 points above its minimum.

The seal ring's size was read from the same files, as the extent of the passivation
shapes (9/0) and of the EdgeSeal shapes (39/0) in the top cell. The ring is 2,404 um
square on ``dpp_chip`` (from 25 to 2,429 um) and 2,283 um on the derivative (from 25 to
2,308 um), as ``flow/gds.py`` derives from the die with its edge box of 25 um. The
EdgeSeal and metal rings run 7.2 um further in, and the fill starts at 39 um.

The deck checks every 800 um window but prints only the global densities, so no window
figure was recorded. The fill's own share of each layer and the density of the GDS of
releases 1.0 to 1.5 were not measured.
