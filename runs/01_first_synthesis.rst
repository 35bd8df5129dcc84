Run 01: first synthesis at full size
====================================

The whole RTL was synthesized at the slow corner with ``POLES`` at 4 and then at 5, to
fix the planned size (review item R5). The synthesis estimate met 8.333 ns with 0.24 ns
to spare at 5 poles.

========================================  ============  ============
Unit (cells, without pads and SRAMs)      POLES = 4     POLES = 5
========================================  ============  ============
Shaper                                    5,243         6,554
History and refit readers                 7,138         7,135
Baseline and divider                      2,585         2,574
Peak                                      961           960
Registers                                 881           869
Sequencer                                 524           522
Rest                                      3,549         3,447
Total                                     20,881        22,061
========================================  ============  ============

Five poles come nearest the planned 32,000 placed cells: after scan, the clock tree and
repair the layout holds about 27,000 instances besides fill. The datapath came out at
about 18,000 cells, well above the plan's estimate of 12,500 for the whole design,
mainly because the refit readers and the per-channel state banks are wider than
estimated. The measured count is now the planned size. Nothing was added to reach a
size.

The standard-cell area at 5 poles is 444,000 um2 before scan. The core side of
1,723.68 um follows from it (see the floorplan document).
