Henfield-DPP specification
==========================

Henfield-DPP is an eight-channel digital pulse processor for transistor-reset
preamplifier X-ray detectors, built as one IHP SG13G2 chip with an 80-pad ring. Two
external ADCs deliver four channels each at 60 MHz. One interleaved pipeline at 120 MHz
takes a sample every core cycle, so each channel returns every 8 cycles (15 MSPS per
channel), and turns each channel's staircase into 48-bit pulse events. The events leave
through an 8-bit host link at 40 MHz. The faster grade runs the ADCs at 75 MHz and the
pipeline at 150 MHz (18.75 MSPS per channel) with the same host link. What you see at the pins and registers is in the
Henfield-DPP interface document; the pad order is in the pad and supply map.

Units
-----

The chip is one flat level, ``dpp_chip``, holding the pad ring and the core ``dpp_core``.
Every unit is one module.

========================  ===========  ============================================================
Unit                      Domain       Job
========================  ===========  ============================================================
``dpp_adc_rx``            adc          Captures both buses, one slot counter per bus, frame checks
``dpp_cdc_fifo``          adc, host    Dual-clock FIFO with Gray pointers, for samples and commands
``dpp_sequencer``         core         Reads one entry every two cycles, issues A then B, priming
``dpp_datapath``          core         Holds the channel pipeline below
``dpp_differentiator``    core         ``d = x - x_prev`` and the reset compare
``dpp_reset_detector``    core         Holdoff and blanking per channel
``dpp_baseline``          core         Slope tracking and subtraction, refit results, divider
``dpp_history``           core         History SRAMs and the eight refit readers
``dpp_shaper``            core         ``POLES`` cascaded first-order poles (``dpp_pole``)
``dpp_peak``              core         Peak capture and pileup flag
``dpp_event_builder``     core         48-bit pulse events
``dpp_event_fifo``        core, host   Two 256x32 two-port SRAMs, drop and count when full
``dpp_host_tx``           host         Six bytes per event on the valid/ready link
``dpp_cmd_rx``            host         Packets from ``host_cmd``
``dpp_regs``              core         Registers, counters cleared on read, run control, register records
``dpp_timestamp``         core         27-bit timestamp, loaded on ``sync``
========================  ===========  ============================================================

Wrappers hold every kit cell that the RTL names: ``dpp_sram_history``,
``dpp_sram_event``, ``dpp_clock_gate`` (``sg13g2_slgcp_1``), ``dpp_clock_mux``,
``dpp_sync``, ``dpp_reset_sync`` and ``dpp_scan_out``.

Pipeline
--------

Cycles count from a sample's registered arrival at stage S0.

=========  ===================================================================
Stage      Work
=========  ===================================================================
S0         Difference and reset compare
S1         Holdoff, blanking, slope subtraction and tracking
S2 ..      Pole *p* at S(1 + *p*): prefetched state, one 32-bit add and saturation
S(2+P)     Peak capture
S(3+P)     Event build
=========  ===================================================================

Each pole's update ``y = sat(A + (u >>> k))`` uses ``A = y - (y >>> k)``, computed a cycle
earlier from the state that was prefetched with the look-ahead channel. The prefetch
selects the channel's entry by a one-hot channel that the pole before it registered (the
first pole decodes its own), and the update clears both operands for a seed and saturates
from the carry into the sign. A reset or priming sample carries its flag through the
poles, and each pole writes its seed in place of the update, at the update edge, so the
last of at most five poles is seeded by the end of S6. That is within 7 cycles of arrival
and before the channel's next sample at S0 + 8. No two samples of one channel are ever
inside the poles together. The assertion ``seed_written`` in ``dpp_pole`` checks the seed
at the update edge in every bench run.

``POLES`` may be 3 to 5 and moves the area most. The measured count per unit and the
choice of ``POLES`` are in the runs table.

Memories
--------

Each channel has a 512x32 single-port history SRAM holding its last 1,024 raw samples,
two to a word. The channel writes one word per pair, that is once every 16 core cycles,
at its own word pointer. On a reset sample the channel's own refit reader reads back the
complete pairs before the reset, at most 128 words, at most every other cycle and never
beside a write of its SRAM, and sums the differences that carry no step. One shared
divider turns each sum into a slope. With resets at most once per 1,024 samples, each
SRAM is enabled on 1/16 + 128/8,192 = 7.8% of cycles at full load, and never while its
channel is disabled. Henfield-DPP S keeps 512 samples per channel in a 256x32 SRAM
(Henfield-DPP S, Memory of each part).

The divider serves the lowest waiting channel and takes 18 core cycles a job: one to take
the sum, one for its magnitude, 15 for two quotient bits each and one for the sign. The
quotient starts at bit 29, because every kept difference lies between two 14-bit samples,
so the sum is below 16,384 times the count. Eight refits that are ready together are done
144 cycles later, which leaves the readers 368 of the 512 cycles of the shortest blanking.

The event FIFO holds 256 events of 48 bits in two 256x32 two-port SRAMs side by side,
written on ``clk_core`` and read on ``clk_host``. Both wrappers register the read data
at the SRAM's pins. The 512x32 memory gives read data about 6.4 ns after its clock at
the slow corner, so the history wrapper captures it at the second edge after the read
(History SRAM reads, below).

Clocks
------

=============  =========  ==========  ============  ==========================================
Clock          Mode       Period      Setup margin  Reaches
=============  =========  ==========  ============  ==========================================
``clk_core``   func       8.333 ns    0.25 ns       Pipeline, history, event FIFO write side
``clk_adc``    func       16.666 ns   0.50 ns       Capture and input FIFO write side
``clk_host``   func       25.0 ns     0.75 ns       Commands, event FIFO read side, link
``clk_core``   shift      50.0 ns     1.50 ns       Every flip-flop, through the test muxes
=============  =========  ==========  ============  ==========================================

The setup margin is 3% of each period and the hold margin 50 ps. The three clocks are
asynchronous in phase. ``clk_core`` and ``clk_adc`` share one oscillator, so their rates
are exactly 2:1 and the input FIFO neither fills nor empties once the sequencer runs.

Clock gating has three levels, each with registered enables. Unit gates near the root
open in the cycles in which an enabled channel's sample enters the unit, decided one
cycle ahead. Stage gates on pipeline data registers open on their slot's valid. Bank
gates on each channel's state entry open one cycle ahead of its slot. The history and
the baseline each have one more gate in front of all of theirs. The baseline's enable is
the OR of every enable below it. The history's is the OR of two registers, set a cycle
ahead from the look-ahead, the busy readers, the starting refits and the SRAM reads
still settling, which cover every enable below it in each cycle. Configuration registers
are gated by their write strobe, FIFO storage per entry, the host side by link activity,
and the ``clk_adc`` side stops while no channel is enabled. The sequencer's channel
flags, the register block's strobes, the look-ahead enables of the differentiator and
peak, and the core-side FIFO read pointers are gated on exactly the conditions under
which they can change. The synchronizers and the timestamp's low nibble run freely. The
sequencer's read state and valids run behind a gate that closes once reading has stopped
and both valids are low, its channels and sample registers load only for issued samples,
and the timestamp's upper 23 bits step behind a gate on each carry out of the low nibble
(review item R13).

A disabled channel's samples are not stored. ``CHAN_EN`` reaches the ``clk_adc`` side
through a two-flop synchronizer for each bit, clocked by the capture clock. Each bus
loads its pin sample register only while it is unaligned or for a slot whose channel's
bit is set, and its lane sample register only for a sample that the pin register loaded
and whose channel's bit is still set; the lane's valid bit is cleared for any other
sample. Each input FIFO entry loads a lane's 14 sample bits only with the lane's valid
bit. These gates stand beside the capture gate and the entry gates, with the parent's
enable in theirs, so no register is two gates deep. The entry itself, with each lane's valid, slot, first
and frame-error bits, is written in every ``clk_adc`` cycle as before, so the reader's
rhythm and the frame-error counts do not change. The sequencer issues a lane only if its
valid bit is set and its channel is enabled in the core. The bits of the synchronized
enable need not land together: each one decides only its own channel's samples, and the
valid bit travels with the sample, so a stored sample is never stale and a lane is never
issued without one. A channel's enable rising therefore takes effect with the first
sample captured after its bit has passed the synchronizer; earlier samples of it that
are still in the FIFO are dropped, unless the bit was low for fewer than about 16 core
cycles (writes queued back to back behind a read), in which case the channel resumes
from samples that were stored while the bit was high. A sample that passes the lane
unstored leaves its slot's first flag set, so the next stored sample of the channel is
a priming sample and no gap passes without one. The synchronizer runs only with the
capture clock, so its bits may be old in the first two capture cycles after a restart or
a front-end reset; every sample is stored in those cycles, and the first frame after a
restart is taken or dropped whole.

A faster speed grade of the same die runs ``clk_core`` at 150 MHz (6.667 ns, 0.20 ns of
setup margin) and ``clk_adc`` at 75 MHz (13.334 ns, 0.40 ns); one board oscillator drives
both, so they keep their 2:1 ratio. ``clk_host`` stays at 40 MHz with 0.75 ns, and shift
stays at 50 ns. The pads, pinout, outline, keep-out, scan chains and the I/O budgets in
nanoseconds are those of the 120 MHz grade, crossings must land within 6.667 ns, and
every other limit is the same. The bench runs at either grade's clocks with the same
cases. From release 2.0 one layout serves both grades (Release 2.0 targets).

The host clock's insertion delay from its pad must stay within 3.5 ns. The event outputs
must be valid 12 ns after ``clk_host`` at its pad, and the 30 mA output pad takes about
4.1 ns into 10 pF at the slow corner, which leaves about 4 ns for the clock-to-output
path inside the core.

Resets
------

``rst_n`` asserts asynchronously in every domain and is released through one reset
synchronizer per domain. The three domain resets of the run-control packet are pulses
of 32 core cycles, timed in ``dpp_regs`` by a counter that only ``rst_n`` clears, and
passed to their domains through reset synchronizers, whose first stage takes the pulse as
data: each domain reset asserts and releases on an edge of its own clock, two edges after
its pulse, and only ``rst_n`` clears at once. The FIFOs' pointers, pointer
synchronizers and storage are cleared by ``rst_n`` alone, so a Gray pointer never jumps.
A domain reset stops its side's writer, and a reader in reset drains. No domain reset
waits on another clock.

Floorplan
---------

The core is square, with a keep-out in its northeast corner, a quarter of the core side
each way, held for a fuse bank of the next revision. No cells go there and no routing
below Metal5. Utilization is defined as standard-cell area (without fill, decap or taps)
plus SRAM area, over the core area less the keep-out, and the outline is set for 53%.
The derivation of the outline and the macro positions is in the floorplan document.

The RTL is frozen, and the outline with it: a core of 1,723.68 um square (2,971,073 um2)
on a die of 2,454 um square (6,022,116 um2). The final layout's 656,813 um2 of standard
cells and 830,292 um2 of SRAM fill 53.4% of the core less the keep-out (run 06 of the
runs table). A later RTL change needs a reason from a report, a review or a failing
test.

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``) on one of eight chains of
balanced length, stitched by location after the first global placement. The chains enter
on ``adc_a_data[3:0]`` and ``adc_b_data[3:0]`` and leave on ``host_evt_data[7:0]`` under
``test_mode``. Clock gates are opened by ``scan_en``. No chain ends on a synchronizer's
first stage. A lockup latch is placed where a chain passes between clock trees.

Release 1.2 targets
-------------------

Release 1.2 keeps the function, pinout, outline, scan chain count and pins, and every
target above. It recovers the area and power that release 1.1 spends on clock balance
and repair, against these targets:

==========================================  =====================================================
Figure                                      Release 1.2 target
==========================================  =====================================================
``clk_core`` skew, slow corner              0.40 ns at most over the registers and the SRAM clock
                                            pins (``make clock-report``), unless an SRAM clock
                                            offset is derived in the floorplan document and
                                            shown on a line of its own
``clk_host`` insertion delay from its pad   3.5 ns at most
``clk_adc`` and ``clk_host`` skew           No worse than release 1.1 (0.337 and 0.204 ns, slow)
Hold delay cells                            1,240 at most, with a hold repair margin of 0.1 ns
Hold slack, slow and fast, both modes       0 ns or more at sign-off
Setup slack, slow corner with OCV           0.244 ns or more
Full-load standard-cell power               26.50 mW at most
Two-channel standard-cell power             33.0% of full load at most
Idle standard-cell power                    6.7% of full load at most
Northeast keep-out                          Clear of cells and of wires below Metal5 from the
                                            floorplan on, with no ECO
==========================================  =====================================================

The power figures come from ``make check-power`` over the windows of release 1.1. The
release 1.1 figures (run 11) are 0.782 ns of ``clk_core`` skew, 2,481 hold delay cells,
26.504 mW at full load, 34.0% at two channels and 6.7% idle.

Release 1.3 targets
-------------------

Release 1.3 keeps the function seen at the pins, the register map, the pinout, the
outline, the scan chain count and pins, and every target above. It restores margin on
two-channel power by taking power from the logic and clocks that run whatever the
channel count, against these targets:

==========================================  =====================================================
Figure                                      Release 1.3 target
==========================================  =====================================================
Two-channel standard-cell power             33.0% of full load at most
Full-load standard-cell power               26.713 mW at most (release 1.2), so that the ratio
                                            is never lowered by raising full load
Idle standard-cell power                    1.925 mW at most (release 1.2)
``clk_core`` skew, slow corner              0.40 ns at most over the registers and the SRAM clock
                                            pins (``make clock-report``), unless an SRAM clock
                                            offset is derived in the floorplan document and
                                            shown on a line of its own
``clk_host`` insertion delay from its pad   3.5 ns at most
``clk_adc`` and ``clk_host`` skew           No worse than release 1.2 (0.211 and 0.165 ns, slow)
Hold delay cells                            1,240 at most, with a hold repair margin of 0.1 ns
Hold slack, slow and fast, both modes       0 ns or more at sign-off
Setup slack, slow corner with OCV           0.244 ns or more
Northeast keep-out                          As release 1.2: clear of cells and of wires below
                                            Metal5 from the floorplan on, with no ECO
==========================================  =====================================================

The power figures come from ``make check-power`` over the same windows as release 1.2.
The release 1.2 figures (run 14) are 26.713 mW at full load, 9.336 mW (34.9%) at two
channels and 1.925 mW (7.2%) idle, with 0.323 ns of ``clk_core`` skew, 855 hold delay
cells and 0.451 ns of setup slack. The limits of 35% two-channel and 15% idle power,
85% of flops behind clock gates, history SRAM enables in under 10% of full-load cycles
and none idle, 1.6% static IR drop at full load and 53% utilization hold as before.

Release 1.4 targets
-------------------

Release 1.4 is the base-layer release: it adds spare cells, so that a later change of
function can be made in metal alone, and mends two findings of the release 1.3 review. It
keeps the function at the pins and registers, the register map, the pinout, the outline,
the scan chain count and pins, and the locked bench, which passes unchanged on the RTL and
on both netlists. Every release 1.3 target that release 1.3 met stays met:

==========================================  =====================================================
Figure                                      Release 1.4 target
==========================================  =====================================================
Two-channel standard-cell power             33.0% of full load at most
Full-load standard-cell power               26.713 mW at most
Idle standard-cell power                    1.968 mW at most (release 1.3, run 16); the release
                                            1.3 target of 1.925 mW stays listed as missed
``clk_core`` skew, slow corner              0.40 ns at most over the registers and the SRAM clock
                                            pins (``make clock-report``)
``clk_adc`` and ``clk_host`` skew           0.211 and 0.165 ns at most (slow)
``clk_host`` insertion delay from its pad   3.5 ns at most
Hold delay cells                            1,240 at most, with a hold repair margin of 0.1 ns
Hold slack, slow and fast, both modes       0 ns or more at sign-off
Setup slack, slow corner with OCV           0.244 ns or more
Spare cells                                 1% to 2% of the placed cells, in clusters over the
                                            logic, none in the keep-out, the SRAM strips or their
                                            halos; every input tied, every output open
Utilization                                 53% (at most 53.5%) without the spares, and reported
                                            with them
Northeast keep-out                          Clear of cells and of wires below Metal5
==========================================  =====================================================

The specification's own limits hold as before: 35% two-channel and 15% idle power, 85% of
flops behind clock gates, history SRAM enables in under 10% of full-load cycles and none
idle, and 1.6% static IR drop at full load. The release 1.3 figures (run 16) are 26.555 mW
at full load, 8.495 mW (32.0%) at two channels and 1.968 mW (7.4%) idle, with 0.270 ns of
``clk_core`` skew, 797 hold delay cells, 0.408 ns of setup slack and 0.028 ns of shift hold
slack at the fast corner.

Release 1.4.1 targets
---------------------

Release 1.4.1 changes the function of the register file in metal alone, on release 1.4's
base layers: the five status counters are cleared by a read of their own address, and a
read-only ``REVISION`` register at 0x1A reads 0x0001 (the interface document of release 1.4.1 gives the
outcome of each case). No cell is added, removed, moved or resized, and the base layers of
the GDS are those of release 1.4. Every release 1.4 target above holds on the changed
layout, power included, measured with the changed bench in the same three workloads; the
cells that the change uses meet setup and hold at the slow and fast corners in both modes.

In release 1.4.1 a counter read clears the counter in the cycle in which the read takes its
value, the ninth ``clk_core`` cycle after ``dpp_regs`` takes the read packet from the
command queue, and before the record waits for room in the event FIFO; an event of that
cycle becomes the first count after the read. ``REVISION`` reads 0x0001. Both changes sit in ``dpp_regs`` and use spare cells near
it; the ECO and its masks are in the run record of the release.

Release 1.5 targets
-------------------

Release 1.5 builds release 1.4.1's function on new base layers at 120 MHz: the counters'
clear on read becomes part of the RTL, ``REVISION`` reads 0x0100, and a read that the core
takes from the command queue while a link reset lasts is dropped and counted in
``CMD_ERR`` rather than served with its count lost (the interface document, Registers).
Spare cells follow release 1.4's plan (the floorplan document, Spare cells). Every release
1.4 target above holds at 120 MHz, with release 1.3's idle target of 1.925 mW still listed
as missed, and the bench, model and cases pass at both grades' clocks: ``clk_core`` at
8.333 ns and at 6.667 ns, ``clk_adc`` at half of it, ``clk_host`` at 25 ns.

Release 2.0 targets
-------------------

Release 2.0 is the 150 MHz grade of the same die on new base layers: ``clk_core`` at
150 MHz and ``clk_adc`` at 75 MHz from one board oscillator, ``clk_host`` at 40 MHz. One
layout is signed off at both grades, at 120 MHz against ``signoff/dpp_chip.toml`` and at
150 MHz against ``signoff/dpp_chip_150.toml``, each with its limits unchanged. The pinout,
pads, outline, keep-out, SRAM strips, scan chains and pins, every I/O budget in
nanoseconds and every cycle count stay as in release 1.5: each channel every 8 cycles,
every pole re-seeded within 7 core cycles, each pole's update in one cycle, the test-mode
record at the 21st core edge and the counter capture at the ninth cycle. The function is
release 1.5's, so ``REVISION`` still reads 0x0100 (the interface document, Registers).

Clocks and budgets at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==========  ============  =============================================
Clock or interface          Period      Setup margin  Budget
==========================  ==========  ============  =============================================
``clk_core``                6.667 ns    0.20 ns       Register to register, hold margin 50 ps
``clk_adc``                 13.334 ns   0.40 ns       Inputs valid 7.5 ns after the forwarded clock
                                                      and held 1.5 ns after the next edge, a window
                                                      of 7.334 ns (10.666 ns at 60 MHz)
``clk_host``                25.0 ns     0.75 ns       Commands 10 ns in and 2 ns hold, events valid
                                                      12 ns after the clock at its pad into 10 pF
Crossings                   6.667 ns    none          Every crossing, ``rst_n`` and ``sync``
``clk_core``, shift         50.0 ns     1.50 ns       Scan shift at 20 MHz, as at 120 MHz
==========================  ==========  ============  =============================================

Both grades' constraints come from one source (``constraints/dpp_chip.grades.tcl`` holds
the periods), so the grades differ in their periods alone. The layout is built against the
150 MHz constraints. At 6.667 ns a path has about 5.4 ns for logic and wires after the
margin, the flop's clock-to-output and setup, and the 5% derate.

History SRAM reads
~~~~~~~~~~~~~~~~~~

The 512x32 SRAM gives read data 6.43 ns after its clock at the slow corner (2.3 ns fast),
6.75 ns with the 5% derate. With about 0.3 ns of wire and buffer to the capture flop, its
0.38 ns setup and 0.20 ns of margin, a single-cycle read needs 7.6 ns against 6.667 ns, so
it would need the SRAM clock about 1.0 ns ahead of the capture flops, plus margin. That
offset breaks the 0.40 ns ``clk_core`` skew target over the registers and the SRAM clock
pins, and the derate grows with it, so release 2.0 reads in two cycles instead:

* The read data register captures at the second edge after the SRAM's read edge, under a
  two-cycle setup and a one-cycle hold exception from the history SRAMs to their read data
  registers only. That path then has 13.334 ns, about 5.7 ns of margin at the slow corner.
* The SRAM has no access at the edge in between. A refit reader issues a read at most every
  other cycle, and never in the cycle before or at its channel's write, which it sees one
  cycle ahead. Writes keep their slot. In ``dpp_sram_history`` the assertion ``read_gap``
  fails if a history SRAM is enabled in the cycle after a read, and ``read_capture`` and
  ``capture_read`` fail if its read data loads at any edge but the second after a read.
  These two sample on the free-running ``clk_core``, which runs on through a reset while
  the history clock stops, so a reset that cuts a read restarts them. In
  ``dpp_history``, ``trunk_cover`` fails if the trunk gate is shut in a cycle in which a
  gate or SRAM below it needs an edge. The refit and resets runs pass 1,011 and 2,057
  reads through them at 8.333 ns, and 1,010 and 2,053 at 6.667 ns.
* A reader then takes at most 7 reads in 16 cycles (8 at half rate, less the one lost to
  the write). It starts one cycle after the reset sample enters the history, and its last
  read of 128 words comes at most 291 cycles later, against about 137 in release 1.5. The
  read takes three cycles, the differences, kept sum and accumulation one each, and the
  reader is ready one cycle after that, 298 cycles after its start.
* The shared divider takes at most 20 cycles a job, from one take to the next and from a
  take to its result. A ready reader waits for at most seven other jobs, the first of them
  already running, so its result lands at most 298 + 7 x 20 + 20 = 458 cycles after its
  start. With the shortest blanking, 64 samples, the last blanked sample applies the result
  512 cycles after the start, and it needs the result one cycle earlier, which leaves 53
  cycles. With the divider of release 1.5 (16 cycles between takes, the result 18 cycles
  after its take) the margin is 83 cycles. In the refit run seven refits of 128 words and one of 47 start
  in one frame, and the last result lands 92 cycles before it is needed at both periods,
  against 248 in release 1.5. The refit load bench (``make check-refit-load``) starts eight
  refits of 128 words in one frame six times at the shortest blanking, and there the last
  result lands 76 cycles before it is needed, at both periods and on both parts. In
  ``dpp_baseline`` the assertion ``refit_in_blanking`` fails if the last blanked sample comes
  while the channel's reader is still busy, its job is still in the divider or its result
  arrives in that cycle, since the result would then be dropped and the slope left as tracked.
* Each access is still one enabled cycle, so the enable duty stays at
  1/16 + 128/8,192 = 7.8% at full load and none idle. The workload run enables each SRAM
  on exactly as many cycles as in release 1.5.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Release 1.5's worst enable slack is 1.005 ns at the slow corner at 120 MHz (clock table),
about -0.66 ns at 6.667 ns and 0.76 ns short of a 0.1 ns margin. Taking the release 1.5
gate groups 1.666 ns closer:

==================================  ==============  ===============  ==============================
Gate group                          120 MHz (ns)    150 MHz (ns)     Plan
==================================  ==============  ===============  ==============================
History trunk gate                  1.005           -0.66            Enable from a few registers
                                                                     set a cycle ahead from
                                                                     look-ahead terms
Register counters (13 gates)        1.596           -0.07            Enable terms registered or
                                                                     taken from registers
Sequencer issue and state gates     1.676, 1.732    0.01, 0.07       As the counters
Every other group                   3.039 or more   1.37 or more     Unchanged
==================================  ==============  ===============  ==============================

Each group is read in the clock report at 6.667 ns before routing, and sign-off's gating
slack at 150 MHz closes it.

Register paths
~~~~~~~~~~~~~~

Release 1.5's worst register paths by unit, re-timed on run 20's slow parasitics with the
derate at both periods, and the change that fixes each. A fix is an RTL change, never a
constraint.

=====================  =========  =========  ====================================================
Unit                   8.333 ns   6.667 ns   Change
=====================  =========  =========  ====================================================
History reader         0.311      -1.305     One register stage between the read data and the
                                             kept sum (latency allowed in the reader)
History SRAM read      0.473      -1.143     Two-cycle reads, above
Shaper poles           0.701      -0.915     Prefetch select from a one-hot channel registered a
                                             cycle ahead, and saturation from carry and sign.
                                             The decay stays in the prefetch cycle, so each
                                             entry is still written at the update edge and the
                                             last pole's seed lands at the seventh edge
Differentiator         0.916      -0.700     Previous sample prefetched by the look-ahead
                                             channel, and its difference with the threshold
                                             formed a cycle ahead
Refit divider          1.119      -0.497     Within its 18 cycles a job
Baseline banks         1.339      -0.277     Within the cycle
Sequencer              1.547      -0.069     Within the cycle
=====================  =========  =========  ====================================================

As built, the divider gives the magnitude and the sign a cycle each and starts its
quotient at bit 29, in 18 cycles a job, and the baseline writes the tracked slope back a
cycle later from one register and saturates from carry and sign. The differentiator's
prefetch was built and taken out again: it drew 0.33 mW at full load, and without it the
unit has 1.33 ns of slack at placement and passes after the repairs (run 22, trial 22e). The
sequencer needed no change.

Latency is never added in S0 to S6, since five poles already fill the 7-cycle re-seed
limit, nor on the command-to-record path, whose cycles the bench fixes. It may be added
after the last pole, in the refit reader and divider, and in the SRAM read. Placed timing
at the slow corner, with scan flops, clock gates, the derate and the margin in, comes
within 5% of 6.667 ns (0.33 ns) in every unit (``make unit-slack``) before routing work
starts.

Power and area budgets
~~~~~~~~~~~~~~~~~~~~~~

The grade costs registers and larger cells. Per unit of release 1.5's full-load figure of
25.883 mW (run 20), the plan budgets at 120 MHz: 0.3 mW for the reader's new stage and
the look-ahead enables (about 300 of the 350 new flops, clocked only while a refit reads),
0.1 mW for the differentiator's prefetch and the poles' one-hot channels (about 50 flops,
clocked with every sample), and 0.5 mW for repair and sizing at 6.667 ns (release 1.5's
repair cells draw 1.716 mW). Full load at 120 MHz is then at most 26.8 mW, above release 1.4's
26.713 mW by at most this cost, and idle at most 1.75 mW, since the new registers are
gated off in idle and only sizing adds to it. At 150 MHz the dynamic power scales with the
clock and leakage does not, so full load is at most 1.25 x 26.8 = 33.5 mW. The release
reports both grades against release 1.5's 25.883 and 1.671 mW.

The core less the keep-out is 2,785,381 um2. The SRAMs and their 10 um halos take
965,166 um2 of it, which leaves 1,820,215 um2 of rows. Release 1.5 fills them with
645,500 um2 of cells, 35.5% on average, for 52.98% utilization with spares and 52.73%
without. The grade's registers (about 350 scan flops of 68.95 um2, 24,132 um2) and repair
(about 20,000 um2) take it to 54.57%. Global placement packs cells to a local density of
0.60, and release 1.5 routed with no overflow, so the plan allows up to 55.0% with spares
(701,700 um2 of cells, 38.5% of the rows on average), beyond which the crowded pole and
baseline banks between the SRAM strips would be the first to overflow at global route.
This replaces release 1.4's bound of 53.5% without spares for release 2.0, and the release
reports utilization with and without spares.

Targets
~~~~~~~

==========================================  ========================  ===========================
Figure                                      150 MHz                   120 MHz, same layout
==========================================  ========================  ===========================
Setup slack, slow corner with OCV           0.1 ns or more            0.244 ns or more
Hold slack, slow and fast, both modes       0 ns or more              0 ns or more
``clk_host`` insertion delay from its pad   3.5 ns at most            3.5 ns at most
Flops behind clock gates                    85% at least              85% at least
History SRAM enables                        Under 10% at full load,   Under 10% at full load,
                                            none idle                 none idle
Static IR drop at full load                 1.6% at most              1.6% at most
Two-channel standard-cell power             35% of full load at most  33.0% of full load at most
Idle standard-cell power                    15% of full load at most  15% of full load and
                                                                      1.75 mW at most
Full-load standard-cell power               33.5 mW at most           26.8 mW at most
``clk_core`` skew, slow corner, over the    0.40 ns at most           0.40 ns at most
registers and the SRAM clock pins
``clk_adc`` and ``clk_host`` skew, slow     0.211 and 0.165 ns        0.211 and 0.165 ns
Hold delay cells, 0.1 ns repair margin      1,240 at most             1,240 at most
Spare cells                                 1% to 2% of the placed    As at 150 MHz
                                            cells, as release 1.4
Utilization with spares                     55.0% at most, also       As at 150 MHz
                                            reported without them
Northeast keep-out                          Clear of cells and of     As at 150 MHz
                                            wires below Metal5
==========================================  ========================  ===========================

Power at 150 MHz comes from the bench's runs at 6.667 ns, at 120 MHz from its runs at
8.333 ns, in the same three workloads. A 150 MHz target that three different,
well-founded attempts miss is listed with its best figure and cause, and the release goes
on; no target of the specification may be missed at 120 MHz.

Henfield-DPP S (release 2.1)
----------------------------

Release 2.1 adds Henfield-DPP S, a cost-reduced part with the function, pinout, pads,
grades and limits of ``dpp_chip`` on a smaller die. Each channel's history is a 256x32
single-port SRAM (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um) in place of
the 512x32. The top module is still ``dpp_chip``. The part is signed off as the levels
``dpp_chip_s`` at 120 MHz (``signoff/dpp_chip_s.toml``) and ``dpp_chip_s_150`` at 150 MHz
(``signoff/dpp_chip_s_150.toml``), one layout at both grades, against the locked limits
``signoff/dpp_chip_s.limits.toml`` and ``signoff/dpp_chip_s_150.limits.toml``. These are
``dpp_chip``'s limits, except that the die area may be at most 5,480,000 um2 where
``dpp_chip``'s is fixed at 6,022,116 um2. The ports, clocks, modes, scan chains and every
I/O budget in nanoseconds are ``dpp_chip``'s, the locked bench, model and cases pass on
both parts at both periods, and ``REVISION`` reads 0x0100 on both (the interface
document, Registers).

``dpp_chip`` stays as released. The history depth is one RTL parameter whose default
gives release 2.0's RTL. At the release both parts are built and signed off from one
commit, and ``dpp_chip``'s final DEF and GDS are compared with release 2.0's (the design
review, Derivative plan, D4).

Memory of each part
~~~~~~~~~~~~~~~~~~~

The requirement of eight 512x32 SRAMs holding 1,024 samples per channel belongs to
``dpp_chip`` and stays as stated in Memories. Henfield-DPP S has a requirement of its own:
eight 256x32 single-port SRAMs, each holding its channel's last 512 raw samples, two
14-bit samples to a 32-bit word.

==============  ======================================  ===================================  =====  =======  =======
Part            Levels                                  History SRAM                         Words  Samples  Address
                                                                                                    per      bits
                                                                                                    channel
==============  ======================================  ===================================  =====  =======  =======
``dpp_chip``    ``dpp_chip``, ``dpp_chip_150``          ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512    1,024    9
Henfield-DPP S  ``dpp_chip_s``, ``dpp_chip_s_150``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256    512      8
==============  ======================================  ===================================  =====  =======  =======

A refit never reads further back than 128 words, so the shorter ring gives every refit
the same sums as the 512-word ring:

* The reader starts at the write pointer less the channel's complete pairs, and the
  pairs count saturates at 128 on both parts. A refit therefore reads at most the 128
  words behind the pointer, half of the 256-word ring.
* The word address has 8 bits on Henfield-DPP S. The pointer, the start address and the
  reader's address wrap at 256 as they wrap at 512 on ``dpp_chip``, so the pointer less
  the pairs is the oldest complete pair in either ring.
* The oldest word that a refit needs lies 128 words behind the pointer at the reset
  sample. A channel writes one word every 16 core cycles at full load (one sample every
  8 cycles, two to a word), so its writer reaches that word again only after 128 more
  words, 128 x 16 = 2,048 core cycles after the reset sample. The reader's last read comes
  at most 291 cycles after its start, and its result lands at most 298 + 7 x 20 + 20 = 458
  cycles after its start, before the 511th cycle of the shortest blanking of 512 cycles
  (Release 2.0 targets, History SRAM reads). These are cycle counts and hold at both grades.
* A read in flight is captured at the second edge after it, with no access of its SRAM
  in between, and a reader never reads beside its channel's write. Neither rule depends
  on the depth.
* Each access is one enabled cycle, and neither the write rate nor the refit length
  changes. With resets at most once per 1,024 samples of a channel, or 8,192 cycles, the
  enable duty stays 1/16 + 128/8,192 = 7.8% at full load, and none idle.

History reads at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The 256x32 gives its read data sooner than the 512x32. The figures below are read from
the ``A_DOUT`` timing of each macro's slow Liberty (1.08 V, 125 C) at a clock slew of
0.107 ns and a load of 5.1 fF, the entry that gives release 2.0's 6.43 ns, and carry the
same wire, setup, margin and 5% derate as in History SRAM reads.

=============================================  ==========  ==========
Figure                                         512x32      256x32
=============================================  ==========  ==========
Clock to ``A_DOUT``, slow                      6.43 ns     5.18 ns
The same with the 5% derate                    6.75 ns     5.44 ns
Wire and buffer to the capture flop            0.30 ns     0.30 ns
Setup of the capture flop                      0.38 ns     0.38 ns
Setup margin, 3% of 6.667 ns                   0.20 ns     0.20 ns
Time a read needs                              7.63 ns     6.32 ns
Slack in one cycle (6.667 ns)                  -0.96 ns    0.35 ns
Slack in two cycles (13.334 ns)                5.70 ns     7.01 ns
Clock to ``A_DOUT``, fast (1.32 V, -55 C)      2.36 ns     1.89 ns
=============================================  ==========  ==========

The table's first entry (8 ps of clock slew, 0.8 fF) gives 5.13 ns for the 256x32, which
would leave 0.40 ns in one cycle and 7.07 ns in two. Either way a single-cycle read has
no more slack than the 0.40 ns of ``clk_core`` skew that the target allows between the
registers and the SRAM clock pins, so an SRAM clock that arrives late within its target,
with the derate on its longer path, could take all of it. Henfield-DPP S therefore keeps release
2.0's two-cycle reads, with about 7.0 ns of slack, together with the rule of no access
at the edge between and the assertions ``read_gap``, ``read_capture``, ``capture_read``
and ``trunk_cover``. One RTL then serves both parts under one set of constraints, and the
reader's cycle counts above hold on both.

Outline
~~~~~~~

The outline follows the floorplan document's rule (Outline): 53% utilization sets the
core side *S*, with the keep-out taking 1/16 of the core. The SRAMs take 588,441 um2:

.. math::

   8 \times 416.64 \times 118.78 + 2 \times 702.83 \times 136.97
   = 395{,}908 + 192{,}533 = 588{,}441\ \mathrm{um^2}

The first estimate of the standard cells is release 2.0's area (run 22), 672,081 um2
with the spares and 664,647 um2 without. With the spares

.. math::

   S = \sqrt{\frac{16\,(672{,}081 + 588{,}441)}{15 \cdot 0.53}} = 1{,}592.8\ \mathrm{um}

and 1,588.1 um without them. Both round up to 53 steps of 30.24 um, the smallest length
that is a whole number of 3.78 um rows and of 0.48 um sites (8 rows, 63 sites), so the
core is 1,602.72 um square. The die adds the pad ring depth of 320 um (70 um of
seal-ring space, the 70 um bond pad and the 180 um pad) and the 45 um core ring on each
side, rounded up to a whole micron:

.. math::

   1{,}602.72 + 2 \times (320 + 45) = 2{,}332.72 \rightarrow 2{,}333\ \mathrm{um}

This gives 5,442,889 um2, 90.4% of ``dpp_chip``'s 6,022,116 um2. The core origin stays at
362.88 um (108 steps of 3.36 um). Twenty pads of 80 um, with the 1 um filler between
every two, between two 180 um corners and inside the 140 um of seal-ring space and bond
pads on each side, need 2 x (140 + 180) + 20 x 80 + 19 = 2,259 um, so the core still sets
the die. Each side has 2,333 - 640 = 1,693 um between its corners, a slot of 84.65 um per
pad. The keep-out is 1,602.72 / 4 = 400.68 um square.

The core less the keep-out is 1,602.72\ :sup:`2` x 15/16 = 2,408,167 um2, so release 2.0's
cells would give 52.3% with the spares and 52.0% without. The SRAMs with their 10 um
halos take 8 x 436.64 x 138.78 + 2 x 722.83 x 156.97 = 711,700 um2 of it, which leaves
1,696,466 um2 of rows. Release 2.0's cells fill 39.6% of them on average, against 36.9%
on ``dpp_chip`` and the 38.5% that release 2.0's budget allowed (Power and area
budgets), so the derivative's first layout reports its global-route overflow and row
fill before the outline is frozen (the design review, Derivative plan, D7).

The ceiling of 5,480,000 um2 allows a square die of at most 2,340 um (2,341\ :sup:`2` is
5,480,281 um2), and so a core of at most 1,610 um. One step more, 54 steps or 1,632.96 um,
gives a die of 2,363 um (5,583,769 um2), over the ceiling. The core stays at 53 steps
while the cells take at most 0.53 x 2,408,167 - 588,441 = 687,887 um2, which is 15,806 um2
or 2.35% above release 2.0's area with the spares. The outline is set at the derivative's
RTL freeze from its own synthesized area (``scripts/core_size.tcl``), as for ``dpp_chip``.
The figures here are the first estimate.

Floorplan
~~~~~~~~~

The floorplan follows ``dpp_chip``'s, and the floorplan document will give the detail.
The history block keeps its place and arrangement: two columns of four strips in the
northwest, rows 1 and 3 facing south (R0) and rows 2 and 4 north (MX) around shared pin
channels, bus A's channels 0 to 3 in the west column and bus B's 4 to 7 in the east,
channels 0 and 4 in the south row. The floorplan stage's rules (20 um from the core
edges, a 20 um column gap, 70 um pin channels and a 20 um back-to-back gap, rounded to
0.48 um sites across and 3.78 um rows up) place the rows as follows, relative to the
core origin:

==============  ===========  ===============  ==============  ===========
Row             Orientation  Lower edge (um)  West column     East column
==============  ===========  ===============  ==============  ===========
1 (north)       R0           1,462.86         channel 3       channel 7
2               MX           1,273.86         channel 2       channel 6
3               R0           1,134.00         channel 1       channel 5
4 (south)       MX           945.00           channel 0       channel 4
==============  ===========  ===============  ==============  ===========

The columns stand at 20.16 um and 456.96 um. The pin channels are 70.22 um, the
back-to-back gap and the clearance below the north edge 21.08 um. The block is
2 x 416.64 + 20.16 = 853.44 um wide and 4 x 118.78 + 2 x 70.22 + 21.08 = 636.64 um tall,
or 873.6 x 657.72 um from the core's northwest corner.

The event FIFO pair stays against the east edge at 879.84 um (20.05 um clear). Beside the
block it would need 873.6 + 10 + 10 + 702.83 + 20.05 = 1,616.48 um against a core of
1,602.72 um, so it stands south of the block, its top edge at most at
945.00 - 10 - 10 = 925.00 um to keep both halos clear. Its west edge then lies 6.24 um east
of the block's, so the stage opens the band above it from 40 um to a pin channel of 70 um
(release 2.2): ``u_sram_low`` (R0) stands at 737.10 um, with its top at 874.07 um, and
``u_sram_high`` (MX) at 529.20 um, around a channel of 70.93 um.

The keep-out starts at 1,202.04 um, which leaves a strip of 318.44 um between the block's
halo and the keep-out (409.16 um on ``dpp_chip``). With slots of 84.65 um the north pads
of ``clk_core``, ``rst_n``, ``sync`` and ``test_mode`` face that strip, their centres at
930.12 to 1,184.12 um, and ``scan_en`` faces the keep-out as on ``dpp_chip``. The block
stays 20.16 um from the west core edge, and bus A's nets pass it there on their way to
the capture in the southwest. Six of bus A's data pads face the shorter block
(``adc_a_data[8]`` to ``[13]``), against nine on ``dpp_chip`` (``[5]`` to ``[13]``).

The grid keeps its 4 um TopMetal1 and TopMetal2 straps at a 60 um pitch, and Metal5 at
15 um over each SRAM. To first order the drop of a grid that is fed from its ring depends
on the current and the straps' resistance per square, not on the side of the core. The
derivative may draw no more than release 2.0, whose drop was 0.208% on VDD and 0.240% on
VSS at 150 MHz (run 22) against 1.6%. The straps also stay below 5 um wide, so TM2.bR
holds as before.

The clock trunk is built as on ``dpp_chip``, from the core edge below the ``clk_core``
pad (core x 930.12 um) to the centroid of the datapath flops, and it is shorter on the
smaller core.

The spare cells keep release 1.4's plan. Their grid of 8 by 8 bins scales with the core to
bins of 200.34 um and quarters of 100.17 um, the keep-out covers exactly 2 by 2 bins, and
a cell lies within 141.7 um of the cluster at its bin's centre (152 um on ``dpp_chip``).
With the 16 dense clusters (288 gates), 2% of about 31,600 placed cells leaves room for
49 base clusters, against 47 in release 2.0. The shorter strips may leave more bins with
logic, so the derivative's cell report is checked against the 1% to 2% target.

One source
~~~~~~~~~~

One table in ``scripts/design_files.py`` names the history macro and depth of each part,
and every consumer takes them from there. The script writes the design files and the
sign-off macro lists, and ``design.json`` is the source of ``design_150.json``,
``design_s.json`` and ``design_s_150.json``.

==========================  ==============================================================
Consumer                    Takes the part's history SRAM from
==========================  ==============================================================
RTL                         The defines ``DPP_HISTORY_WORDS`` (default 512) and
                            ``DPP_HISTORY_MACRO`` in the part's design file
Flow settings               The macro's LEF and Liberty, and the floorplan stage's master
GDS merge                   The macro's GDS cell
Sign-off macro list         The generated list of each level's configuration
Own checks                  The enable-duty check, the history unit bench and the SRAM
                            simulation model, each with its self-test
==========================  ==============================================================

The constraints select the history SRAMs by hierarchy, as the ``u_macro`` of each
``u_sram`` wrapper under ``u_history``, and never by master. The two-cycle read
exception then matches all eight SRAMs on both parts, and the placed checks fail if it
matches nothing.

Targets
~~~~~~~

Henfield-DPP S is held to every target of the specification at both grades, with release
2.0's measured full-load power as its ceiling:

==========================================  ========================  ===========================
Figure                                      150 MHz                   120 MHz, same layout
==========================================  ========================  ===========================
Setup slack, slow corner with OCV           0.1 ns or more            0.244 ns or more
Hold slack, slow and fast, both modes       0 ns or more              0 ns or more
``clk_host`` insertion delay from its pad   3.5 ns at most            3.5 ns at most
Flops behind clock gates                    85% at least              85% at least
History SRAM enables                        Under 10% at full load,   Under 10% at full load,
                                            none idle                 none idle
Static IR drop at full load                 1.6% at most              1.6% at most
Two-channel standard-cell power             35% of full load at most  33.0% of full load at most
Idle standard-cell power                    15% of full load at most  15% of full load and
                                                                      1.75 mW at most
Full-load standard-cell power               33.876 mW at most         27.227 mW at most
                                            (release 2.0, run 22)     (release 2.0, run 22)
``clk_core`` skew, slow corner, over the    0.40 ns at most           0.40 ns at most
registers and the SRAM clock pins
``clk_adc`` and ``clk_host`` skew, slow     0.211 and 0.165 ns        0.211 and 0.165 ns
Hold delay cells, 0.1 ns repair margin      1,240 at most             1,240 at most
Spare cells                                 1% to 2% of the placed    As at 150 MHz
                                            cells, as release 1.4
Die area                                    5,480,000 um2 at most,    As at 150 MHz
                                            square
Utilization                                 About 53%, setting the    As at 150 MHz
                                            outline at RTL freeze,
                                            reported with and
                                            without spares and with
                                            the row fill
Northeast keep-out                          A quarter of the core     As at 150 MHz
                                            side, clear of cells and
                                            of wires below Metal5
Locked bench, model and cases               Every run passes          Every run passes
==========================================  ========================  ===========================

Power comes from the bench's runs at each grade's period in the same three workloads. As
for release 2.0, a 150 MHz target that three different, well-founded attempts miss is
listed with its best figure and cause, and no target may be missed at 120 MHz.

Release 2.2 targets
-------------------

Release 2.2 mends five faults of release 2.1 in both parts, on new base layers of each:
peak capture makes one event per pulse, each domain reset asserts on an edge of its own
clock, the datapath reset pulse masks the event FIFO's writer and the status counters,
and the history SRAMs' read checks hold across a reset (the design review, Release 2.2
change). ``REVISION`` reads 0x0200. No feature is added. Both parts keep every target
above at both grades, the derivative's full-load power ceilings included; and the
reset path check (``make reset-paths``) and the simulation of both final netlists with
SDF (``make timed``) pass. One event per pulse lowers the link load, so power is measured
again in the three workloads.
