Runs
====

One row per run that reached a stage worth recording. Slack figures are at the slow
corner from the flow's own reports, except where the sign-off run is named. Area is
standard cells and SRAMs. Runs with a record are described in the files beside this one.

===  ==============================  ==========  =========  ========  =========  ========  =====  ==========
Run  Change                          Stage       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
===  ==============================  ==========  =========  ========  =========  ========  =====  ==========
01   First synthesis, 5 poles        synthesis   0.24 est.  0         n/a        n/a       n/a    1,274,000
02   First layout                    placement   -1.425     -5.306    -0.670     0         n/a    n/a
02   Scan data pins closed           finish      0.463      0         0.138      0         81     1,492,349
03   Chains by clock, shift hold     finish      0.015      0         0.123      0         83     1,492,000
04   Supply straps, delay cell       finish      0.180      0         0.120      0         0      1,487,000
05   Power gating in the RTL         finish      0.059      0         0.128      0         0      1,487,105
05   Same, sign-off timing group     sign-off    0.166      0         0.084      0         0      1,487,105
06   Fill by DEF keep-out, full      sign-off    0.166      0         0.084      0         0      1,487,105
     sign-off run
07   History and baseline unit       finish      0.251      0         0.117      0         0      1,497,153
     gates (two-channel 36.5%)
08   Root gates on a trunk           groute      -0.184     -0.538    n/a        0         n/a    n/a
08   Same                            finish      0.076      0         0.116      0         0      1,491,345
09   Exact gates on 70 root flops    groute      -0.085     -0.115    n/a        0         n/a    n/a
     (two-channel 33.9%)
09   Same                            finish      0.172      0         0.099      0         0      1,479,614
10   Clean rebuild and release 1.0,  sign-off    0.244      0         0.090      0         0      1,479,613
     commit 23b0713
11   Keep-out ECO on the 1.0         sign-off    0.244      0         0.090      0         0      1,479,613
     database, release 1.1, commit
     81b9a1a
12   Tree without skew on data       finish      0.368      0         0.100      0         0      n/a
     paths, hold repair below the
     margin (trial 12b)
13   Clock balance, clock on Metal4  finish      0.476      0         0.090      0         0      1,474,279
     and Metal5, new floorplan
     (trial 13o)
14   Clean rebuild and release 1.2,  sign-off    0.451      0         0.074      0         0      1,474,279
     commit c600979
15   Two-channel power at its        finish      0.419      0         0.100      0         0      n/a
     cause: sample gates, sequencer
     gates, ECO clock balance
     (trial 15q)
16   Clean rebuild and release 1.3,  sign-off    0.408      0         0.028      0         0      1,475,130
     commit 0828128
17   Spare cells at the end of the   finish      0.426      0         0.099      0         0      n/a
     global-route stage, ECO order
     (trials 17a to 17h)
18   Release 1.4 recording build,    sign-off    0.416      0         0.047      0         0      1,482,583
     spare cells
19   Clean rebuild and releases      sign-off    0.416      0         0.048      0         0      1,482,583
     1.4 and 1.4.1 (metal only on
     release 1.4's spares), commit
     4009a1e
20   Release 1.5 netlist, release    sign-off    0.345      0         0.008      0         0      1,490,469
     1.4's flow (trial 20a)
20   No span bound in the tree       finish      -0.091     n/a       0.095      0         0      n/a
     (trial 20b)
20   No span bound, 0.15 ns clock    sign-off    0.435      0         0.073      0         n/a    1,476,327
     transition limit (trial 20c)
20   Release 1.5 recording build,    sign-off    0.418      0         0.082      0         0      1,475,792
     16 dense spare clusters
     (trial 20d)
21   Clean rebuild and release 1.5,  sign-off    0.418      0         0.082      0         0      1,475,792
     commit db4464a
22   Release 1.5's RTL at 150 MHz    sign-off    -1.144     -157.1    0.046      0         n/a    n/a
     (trial 22a)
22   Release 2.0 RTL (trial 22c)     sign-off    0.385      0         0.073      0         n/a    1,507,099
22   Release 2.0 recording build,    sign-off    0.972      0         0.056      0         0      1,502,373
     150 MHz (trial 22e)
22   Same layout at 120 MHz          sign-off    2.589      0         0.056      0         0      1,502,373
23   Clean rebuild and release 2.0,  sign-off    0.972      0         0.056      0         0      1,502,373
     commit 751b8e1, at 150 MHz
     (2.589 ns at 120 MHz)
24   Henfield-DPP S, first layout,   sign-off    0.804      0         0.045      16        0      1,255,527
     8 by 8 spare bins, 150 MHz
24   Henfield-DPP S recording        sign-off    0.875      0         0.041      16        0      1,254,529
     build, 7 by 7 spare bins,
     150 MHz (2.491 ns at 120 MHz)
25   Clean rebuild and release 2.1,  sign-off    0.875      0         0.041      16        0      1,254,529
     commit bd432d1, Henfield-DPP
     S at 150 MHz (2.491 ns at 120
     MHz); dpp_chip as run 23
26   Release 2.1's layouts: power    analysis    n/a        n/a       n/a        n/a       n/a    n/a
     at every corner and with
     glitches, grid current
     density, timed simulation,
     reset paths, densities
27   Release 2.2, Henfield-DPP S     groute      0.505      0         0.024      145       n/a    n/a
     first layout, 40 um FIFO band
     (detailed route: 1 short)
27   Release 2.2 recording build,    sign-off    0.672      0         0.062      0         0      1,507,967
     dpp_chip, 150 MHz (2.288 ns at
     120 MHz)
27   Release 2.2 recording build,    sign-off    0.627      0         0.035      4         0      1,261,787
     Henfield-DPP S, 70 um FIFO
     band, 150 MHz (2.243 ns at 120
     MHz)
28   Clean rebuild and release 2.2,  sign-off    0.672      0         0.062      0         0      1,507,967
     commit fa1fce8; dpp_chip at
     150 MHz, Henfield-DPP S as run
     27
29   Release 2.2's layouts: the      analysis    n/a        n/a       n/a        n/a       0      n/a
     kit's extra DRC rules,
     densities, self-tests, glitch
     breakdown by unit
===  ==============================  ==========  =========  ========  =========  ========  =====  ==========

Overflow is the global router's count of edges over capacity with no free track left.
The sign-off figures of the latest recording builds (run 27, both parts at both grades)
are in ``signoff.csv``; recording replaced each configuration's rows, run 26's own figure
names among them, whose values stay in run 26's record. The verdict of each check of the
latest clean run (run 28) is in ``signoff_excerpt.txt``. The power tables of runs 06 to
09, 11, 12 to 16, 18, 20, 22, 24 and 27 (at each grade) are in ``power/``, each written by
``scripts/power_ratios.py``, with run 27's tables of release 2.2 at every corner
(``corners_*``), with glitches (``glitch_*``), of the grid's current density (``em_*``)
and of the I/O supply pads (``io_supply_*``), and run 29's glitch tables by unit
(``glitch_units_*``). Those files held run 26's tables of release 2.1 before, and run
26's records quote its figures. Run 29's record is ``29_release_2_2_checks.rst``, run 27's
``27_release_2_2.rst`` and run 26's ``26_signoff_record.rst``, with the notes of each analysis beside it
(``26_power_corners.rst``, ``26_current_density.txt``, ``26_timed_simulation.txt``,
``26_reset_paths.txt``). Runs 12, 13, 15, 17, 20, 22 and 24 are series of trials or
builds, and their records give each one's figures. The 150 MHz rows are at 6.667 ns, the
others at 8.333 ns.
