Run 15: two-channel power at its cause
======================================

Release 1.2 (run 14) spends 9.336 mW at two channels, 34.9% of its 26.713 mW full load,
against the specification's Release 1.3 target of 33.0%. Its power table
(``runs/power/14_release_1_2.txt``) shows about 4 mW of the two-channel figure in logic
that runs whatever the channel count: the ADC capture (0.408 of 0.482 mW at full load),
the input FIFO (0.368 of 0.505 mW), the sequencer (0.406 of 0.732 mW), the free-running
root of the core clock, and the history unit's tree (0.644 of 1.374 mW). This run takes
each of them in turn. Every trial starts from release 1.2's floorplan and flow, runs on
the pinned 8 layout threads, and is measured as in run 14: ``make check-power`` over the
same windows, and ``make clock-report`` at the slow corner on the extracted layout.

RTL changes and their reasons
-----------------------------

The interface document (Sequencer) has every sample of a disabled channel captured,
written into the input FIFO, read and dropped, and with channels 0 and 4 enabled three
of every four FIFO entries carry no enabled channel's sample. The capture logic now takes
``CHAN_EN`` through a synchronizer per bit and loads its pin and lane sample registers,
and the FIFO its lanes' sample bits, only for enabled channels; the lane's valid bit
says whether its sample was stored, and the sequencer issues no lane without it. The
entry is still written in every ``clk_adc`` cycle, so the read rhythm and the frame-error
counts do not change. In the sequencer, the read state, valids and channels ran on the
free clock (10 of release 1.2's 69 free-running flops), the issue gate opened in every
cycle of reading, bus B's held sample loaded on every read, and the channel-state gate
opened on every read. They now run behind an exact gate, load on an issue, load with the
lane's valid bit, and open on a read only for a frame error. The specification (Clocks)
and the interface document (ADC buses, Sequencer) describe the new behaviour, including
when a channel's first sample after its enable lands.

The design review (Release 1.3 power plan) found five faults in the first RTL, P1 to P5.
Two are fixed in the RTL: a channel's slot keeps its first flag when a sample passes
unstored (P1), and every sample is stored in the first two capture cycles after a
restart, while the synchronizer's bits may be old (P3). A directed test of the capture
logic, ``make check-adc-capture``, covers the mutant that the locked bench misses (P5).

Trials
------

Skew is at the slow corner (``clk_core``, ``clk_adc``, ``clk_host``); hold cells are the
final layout's. Root buffers are the buffers of the free-running part of the core clock
tree (release 1.2: 97).

=====  ==========================================================  =====================  =====  ======  ===========  =====  ====
Trial  Change                                                      Skew (ns)              Hold   Full    Two-channel  Idle   Root
                                                                                          cells  (mW)                 (mW)   bufs
=====  ==========================================================  =====================  =====  ======  ===========  =====  ====
15a    Sample gates behind the capture and FIFO entry gates,       -                      -      27.346  32.6%        2.512  331
       sequencer gates, a gate for each history channel behind
       the history gate
15b    15a with the history channel gates beside the history gate  0.536 / 0.325 / 0.361  2,185  27.455  33.3%        2.817  446
15c    History as release 1.2; sample gates beside the capture     0.450 / 0.238 / 0.282  1,078  27.596  32.3%        1.996  128
       and entry gates
15d    15c with the history channel gates behind the history gate  0.478 / 0.280 / 0.268  2,033  27.969  33.2%        2.789  412
15e    15c with fixes P1 and P3, each history SRAM behind a gate   0.331 / 0.234 / 1.271  1,244  27.099  32.1%        2.022  142
       of its own, the history's second-level gates placed around
       its unit gate, ADC and host clocks balanced on estimates
15f    15e with every unit's second-level gates placed around      0.335 / 0.259 / 0.288  1,150  27.441  32.3%        2.041  133
       its unit gate
15g    15e with the placed gates held, no ADC or host balance      0.507 / 0.260 / 0.241  1,541  27.203  32.6%        2.475  352
15h    15g for every unit                                          0.462 / 0.247 / 0.313  1,765  27.638  32.4%        2.425  319
15i    15e without the placement of gates or the ADC and host      0.652 / 0.212 / 0.274  1,885  27.448  33.0%        2.482  297
       balance
15j    15i with the ADC and host balance, their SRAMs left alone   0.544 / 0.199 / 0.200  1,852  27.487  33.0%        2.487  291
15k    15c's RTL with fixes P1 and P3, and a balance of each       0.270 / 0.131 / 0.261  852    26.549  32.0%        1.964  99
       clock in the ECO on the extracted layout
15l    15k with each history SRAM behind a gate of its own         0.299 / 0.169 / 0.244  1,857  27.528  33.1%        2.522  307
15m    15k with the event FIFO's read-pointer synchronizer behind  0.294 / 0.145 / 0.161  1,433  27.814  32.2%        1.946  83
       an exact gate
15n    15k with ``sg13g2_buf_2`` for the ADC and host balance      0.270 / 0.131 / 0.173  810    26.554  32.0%        1.968  99
15o    15n with a host window of 0.10 ns                           0.270 / 0.131 / 0.182  823    26.565  32.0%        1.970  99
15p    15m with both dual-clock FIFOs' read-pointer synchronizers  0.276 / 0.144 / 0.143  1,608  27.858  33.0%        2.407  -
       behind exact gates
15q    15n with a step of 0.08 ns for the ADC and host balance     0.270 / 0.131 / 0.114  797    26.555  32.0%        1.968  99
       (release 1.3)
=====  ==========================================================  =====================  =====  ======  ===========  =====  ====

Trial 15a's clock report was not taken; its layout was replaced by 15b's in the same
build folder. Trial 15p's root count was not read.

Power by group
--------------

Trial 15q against release 1.2, in mW, from the two power tables; full load, two channels
and idle:

=======================  =====================  =====================  ========================
Group                    Release 1.2 (run 14)   Trial 15q              Change at two channels
=======================  =====================  =====================  ========================
ADC capture              0.482 / 0.408 / 0.038  0.548 / 0.330 / 0.041  -0.078
Its clock tree           0.092 / 0.092 / 0      0.097 / 0.060 / 0      -0.032
Input FIFO               0.505 / 0.368 / 0.043  0.536 / 0.258 / 0.057  -0.110
Its clock tree           0.055 / 0.055 / 0      0.038 / 0.017 / 0      -0.038
Sequencer                0.732 / 0.406 / 0      0.825 / 0.340 / 0      -0.066
Its clock tree           0.103 / 0.069 / 0      0.112 / 0.036 / 0      -0.033
Free-running root flops  0.412 / 0.438 / 0.381  0.298 / 0.322 / 0.330  -0.116
Free-running buffers     1.008 / 1.008 / 1.008  1.011 / 1.011 / 1.011  +0.003
Other clock trees (ADC   0.164 / 0.164 / 0.164  0.236 / 0.236 / 0.236  +0.072
and host roots)
History unit's tree      1.374 / 0.644 / 0      1.307 / 0.618 / 0      -0.026
Repair cells             1.791 / 0.579 / 0.038  1.826 / 0.488 / 0.025  -0.091
Standard cells           26.713 / 9.336 /       26.555 / 8.495 /       -0.841
                         1.925                  1.968
=======================  =====================  =====================  ========================

The RTL changes take 0.47 mW from the two-channel figure in the groups that they touch
(ADC capture, input FIFO and sequencer with their trees, and the sequencer's ten flops
that left the free-running root). At full load, where every channel is enabled, the new
gates and the 16 synchronizer flops add 0.19 mW to the ADC capture, input FIFO and
sequencer, and the ten flops that left the root save 0.11 mW. The 20 new gates of
the ADC side run on the free ``clk_adc`` root, which with the ECO balance buffers of the
ADC and host clocks adds 0.07 mW in every workload, idle included.

The history unit
----------------

A gate for each history channel cut the history tree to 0.715 mW at full load and 0.245
mW at two channels in trial 15a, because each channel's branch then runs only for that
channel. But it adds a gate level on the unit whose registers are already the latest of
the core clock, and the balance then holds back every other branch: the free-running
buffers rose from 97 to 331 (15a) and 412 (15d), and idle power to 2.5 to 2.8 mW. Beside
the history gate (15b) the eight channel gates sat on the trunk at arrivals 1.07 ns apart,
the builder's tree grew from 28 to 40 levels, and idle reached 2.817 mW. Placing the
second-level gates around their unit gate (15e to 15h), so that the long wires hang below
the gates that open least, moved the history tree by 0.14 mW at most, and held in place
(15g, 15h) it deepened the tree again. A gate in front of each history SRAM (15e, 15i, 15l)
took 0.25 mW from the SRAMs' own power at full load, but in 15i and 15l the builder's tree
grew to 49 levels and idle rose to 2.5 mW. Release 1.3 keeps release 1.2's history
unit.

Clock balance after routing
---------------------------

The balance of run 13 works on estimates, and the extracted tree differed by up to 0.16 ns
(15c: 0.289 ns estimated, 0.450 ns extracted). The ECO stage now balances each clock once
more on the extracted arrivals of every corner, before its functional repairs. With
``sg13g2_buf_1``, the ADC and host balance overshot: one buffer in front of a leaf of
eight flops adds about 0.3 ns at the slow corner, and in 15e a buffer at the centroid of
the event FIFO's two SRAM clock pins added over 1 ns (``clk_host`` 1.271 ns). The ADC and
host clocks now leave their SRAM clock pins alone and use ``sg13g2_buf_2`` with a step of
0.08 ns (15q): ``clk_host`` went from 0.261 ns (15k) to 0.114 ns.

Idle power
----------

Idle power stays above release 1.2's 1.925 mW in every trial; the lowest is 15m's 1.946
mW. Three attempts went at it: the sequencer's free-running registers behind an exact
gate (every trial from 15a, -0.051 mW in the root flops), the event FIFO's read-pointer
synchronizer behind an exact gate (15m, -0.09 mW in the root flops, but that layout's
full load is 27.814 mW and it needs 1,433 hold cells), and both dual-clock FIFOs' read
synchronizers as well (15p, whose tree grew to 43 levels and idle to 2.407 mW). The
limit is the ADC side's 20 new gates and the ADC and host balance buffers, which run in
idle (+0.07 mW), and the spread of the free-running tree from one layout to the next:
any change of the netlist gives the builder a new placement, and its tree came out
between 24 and 49 levels deep over these trials.

Release 1.3 takes trial 15q: two-channel power 32.0% of full load, full load 26.555 mW
and idle 1.968 mW (7.4%), with skews of 0.270, 0.131 and 0.114 ns and 797 hold cells.
