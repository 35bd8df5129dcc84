Run 04: clean supply straps, one delay cell kept out
====================================================

The router left 81 markers after run 03, all on supply shapes where the straps from the
core supply pads met the core ring: 45 cut-spacing and 10 cut shorts on TopVia2, and 23
shorts on TopMetal1 and TopMetal2. Sign-off's routing check also found three shorts
there (VDD to VSS at 637, 2145 um, and VSS to IOVDD and IOVSS inside a west pad).

Each strap had been drawn on one layer from the pad to its own ring line, with a via
array at the far end, so a VSS strap crossed the outer VDD line on the same metal and
ran over the pad's I/O rails. The straps now pass the other net's shapes on the other
TopMetal layer and take via arrays, sized by the technology LEF's rule, only where they
meet their own net. Each keeps 5 um from every other supply shape on its layer, which
also holds the kit's TM2.bR.

After that, two Metal1 spacing markers were left between VDD rails and the output pins
of two ``sg13g2_dlygate4sd2_1`` hold cells, whose pin lies close to the rail. Hold repair
no longer uses that cell.

======================================  ======  ======
Item                                    Before  After
======================================  ======  ======
Router markers after detailed routing   81      0
Sign-off routing shorts                 3       0
Metal1 spacing markers                  2       0
IR drop estimate at 80 mW, VDD          0.47%   0.41%
======================================  ======  ======
