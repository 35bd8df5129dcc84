Henfield-DPP interface
======================

Henfield-DPP takes two multiplexed 14-bit ADC buses, four detector channels on each,
and turns every channel's preamplifier staircase into 48-bit pulse events that leave
through an 8-bit host link. This document gives what you see at the pins and in the
registers, fully enough to write a testbench from. Internal names are given only where
a figure depends on them.

Ports
-----

All inputs are sampled on the rising edge of the clock named in the table.

============================  ====  ==========  ==============================================
Port                          Dir   Clock       Function
============================  ====  ==========  ==============================================
``clk_core``                  in    (clock)     Core clock, 120 or 150 MHz by grade; scan clock in test mode
``rst_n``                     in    async       Chip reset, active low
``sync``                      in    async       Timestamp load, rising edge
``test_mode``                 in    static      0 in operation, 1 for scan
``scan_en``                   in    static      0 in operation; scan shift enable in test mode
``clk_adc``                   in    (clock)     ADC forwarded clock, half of ``clk_core``
``adc_a_data[13:0]``          in    clk_adc     Bus A sample, unsigned
``adc_a_frame``               in    clk_adc     1 with the bus A sample of slot 0
``adc_b_data[13:0]``          in    clk_adc     Bus B sample, unsigned
``adc_b_frame``               in    clk_adc     1 with the bus B sample of slot 0
``clk_host``                  in    (clock)     Host link clock, 40 MHz
``host_cmd[4:0]``             in    clk_host    Bit 4 nibble valid, bits 3:0 nibble
``host_evt_ready``            in    clk_host    Host accepts the byte on ``host_evt_data``
``host_evt_data[7:0]``        out   clk_host    Event byte
``host_evt_valid``            out   clk_host    ``host_evt_data`` holds a byte
============================  ====  ==========  ==============================================

``clk_core`` and ``clk_adc`` come from one oscillator, so their rates are exactly 2:1,
while their phase is unknown. ``clk_host`` is unrelated to both.

ADC buses
---------

Each bus carries its four channels in turn, one sample per ``clk_adc`` cycle, slots
0, 1, 2, 3, 0, ... The frame bit is 1 with the sample of slot 0 and 0 otherwise. Bus A
slot *s* is channel *s*, and bus B slot *s* is channel 4 + *s*. The two buses need not
be aligned to each other.

Each bus keeps its own slot counter.

* After ``rst_n``, a front-end reset, or a restart of the capture logic, a bus is
  unaligned and its samples are discarded. The first sample with the frame bit set
  aligns the bus and is taken as slot 0.
* An aligned bus counts a frame error (``FRAME_ERR_A`` or ``FRAME_ERR_B``) for every
  sample whose frame bit disagrees with its slot: a 1 outside slot 0, or a 0 in slot 0.
  Each such sample still counts as a sample of the slot that the counter gives it.
* The bus realigns only when the frame bit has been 1 at one other slot position on
  three frames in a row (three such samples, four ``clk_adc`` cycles apart). The third
  of them becomes slot 0. That sample and the next three samples of the bus are
  discarded, and the first sample of each of the bus's channels after them is a
  priming sample (see below). The count of three restarts on a frame bit of 1 in slot 0,
  on a 1 at a different wrong position, which then counts as the first at that position,
  or on a 0 at the position being counted. A 0 in slot 0 does not restart it. The sample that realigns the bus also counts as a frame
  error, because the bus is still aligned on the old count when it arrives.

The capture logic of both buses stops while no channel is enabled (``CHAN_EN`` = 0), and
restarts unaligned when a channel is enabled again.

Host command link
-----------------

``host_cmd[4]`` is the nibble-valid bit. A packet is a run of consecutive ``clk_host``
cycles with bit 4 set, and it must start after at least one cycle with bit 4 clear.
The first nibble is the opcode, the rest follow most significant nibble first. A packet
takes effect when bit 4 falls after it, and only if its length is exactly the one in
the table. A packet of another length, or with an unknown opcode, is dropped whole and
counted in ``CMD_ERR``.

======  =========  ==============================================================
Opcode  Nibbles    Content after the opcode
======  =========  ==============================================================
0x1     7          Register write: address (2 nibbles), data (4 nibbles)
0x2     2          Run control: flags (1 nibble), see below
0x3     8          Timestamp preset: 28 bits, of which bits 26:0 are used
0x4     3          Register read: address (2 nibbles); the value returns as a record
======  =========  ==============================================================

Run-control flags: bit 0 front-end reset, bit 1 datapath reset, bit 2 link reset,
bit 3 clear status counters. Several flags may be set in one packet.

The core takes a packet at most 4 ``clk_host`` cycles after the first ``clk_host`` edge
that samples bit 4 low, unless earlier packets wait in the queue. Packets take effect in
the order sent.

Event link
----------

Each event or record leaves as six bytes, most significant byte first. A byte is
transferred on each rising edge of ``clk_host`` at which ``host_evt_valid`` and
``host_evt_ready`` are both 1. While ``host_evt_valid`` is 1 and ``host_evt_ready`` is 0,
``host_evt_data`` holds its value. ``host_evt_valid`` may stay high from one event to
the next, so the link can move one byte in every ``clk_host`` cycle.

Pulse event (bit 47 = 0):

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
47       kind       0
46:44    channel    Channel number, 0 to 7
43       pileup     A second step was seen while the peak was being tracked
42:27    energy     Peak height, unsigned (see Peak capture)
26:0     timestamp  Timestamp of the trigger sample
=======  =========  ==========================================================

Register record (bit 47 = 1), the answer to a register read:

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
47       kind       1
46:40               0
39:32    address    The address that was read
31:16    data       The register's value, unused bits 0
15:0                0
=======  =========  ==========================================================

Events and records share one FIFO of 256 entries. Behind it the link holds the event on
the pins and one more, so a stalled link keeps at most 258. A pulse event that finds the
FIFO full is dropped and counted in ``DROPS``. A record waits until there is room, so a full FIFO
never loses it (a link reset does, see Resets), and it is written in a cycle in which no
pulse event is written. A record leaves after every event that was already in the FIFO
when the read reached the core.

Command queue
-------------

Packets wait in a queue of four until the core takes them, one at a time. After a register
read the core takes the next packet only once the read's record is in the event FIFO. While
the FIFO is full, for example because you hold ``host_evt_ready`` at 0 and events keep
arriving, a read therefore stops the queue. The next four packets wait behind the read and take effect in
order once its record has been written. A packet that finds the queue full is dropped
whole. All packets dropped before the queue has room again count once in ``CMD_ERR``, which
then tells you that packets were lost but not how many. To lose none, send at most four
packets after a read while the link is stalled. A malformed or rejected packet takes a
place in the queue like any other and counts in ``CMD_ERR`` when the core takes it.

Registers
---------

Addresses are 8 bits and registers 16 bits. A write to a read-only or unused address
is ignored, and a read of an unused address returns 0. Configuration registers are
cleared to their reset values by ``rst_n`` alone.

=======  ===============  ======  =========  ================================================
Address  Name             Access  Reset      Content
=======  ===============  ======  =========  ================================================
0x00     ``CHAN_EN``      rw      0x0000     Bits 7:0: channel enables
0x01     ``RESET_THR``    rw      0x07D0     Bits 13:0: reset threshold *R*
0x02     ``HOLDOFF``      rw      0x0040     Bits 15:0: blanking after a reset, in samples
0x03     ``TRIG``         rw      0x00C8     Bits 15:0: peak trigger level
0x04     ``STEP_THR``     rw      0x0040     Bits 9:0: step threshold *S*
0x05     ``SHAPE``        rw      0x2492     Bits 3p+2:3p: shift *k*\ :sub:`p` of pole *p*
0x06     ``SLOPE_SHIFT``  rw      0x0006     Bits 3:0: slope tracking shift *m*
0x07     ``REFIT_MIN``    rw      0x0020     Bits 7:0: least differences for a refit
0x10     ``DROPS``        ro      0          Pulse events dropped at a full FIFO
0x11     ``FRAME_ERR_A``  ro      0          Frame errors on bus A
0x12     ``FRAME_ERR_B``  ro      0          Frame errors on bus B
0x13     ``MISSING``      ro      0          Sample pairs missing at the sequencer
0x14     ``CMD_ERR``      ro      0          Command packets dropped
0x18     ``ID``           ro      0x4450     Device code
0x19     ``POLES``        ro      0x0005     Number of shaper poles
0x1A     ``REVISION``     ro      0x0200     Revision of the design
0x20+c   ``SLOPE[c]``     ro      0          Bits 31:16 of channel *c*'s slope
=======  ===============  ======  =========  ================================================

The status counters (0x10 to 0x14) are 16 bits, saturate at 0xFFFF, and are cleared by
``rst_n``, by the clear-counters flag and by a read of their own address. A clear by the
flag and an increment in one cycle leave 0.

A read of a counter takes its value and clears it in one ``clk_core`` cycle, the ninth
after the core takes the read packet from the command queue. No event is lost or counted
twice across a read: an
event of that cycle or later counts after the read, and every earlier one is in the value
that the record carries. The value of a saturated counter is 0xFFFF, and the counter
starts again from 0 (or 1, with an event in the read's cycle). So the sum of the values
read from a counter and its count at the end is the number of its events since the last
``rst_n`` or clear-counters flag, as long as it never saturated in between.

- A read waits for room in the event FIFO only after it has taken its value. Events of
  the counter during that wait, such as pulse events dropped at the full FIFO while a read
  of ``DROPS`` waits, count after the read.
- A read and the clear-counters flag never meet in one cycle, because the core takes no
  packet while it serves a read. A clear-counters flag sent before the read clears first,
  and the read returns the count since then; one sent after the read takes effect once the
  read's record is in the event FIFO, and clears the events counted since the read.
- A read of another address clears nothing. A register write to a counter's address is
  ignored as before.
- A link reset discards the records that are in the event FIFO or on their way out. The
  counter of a read whose record is discarded has been cleared all the same, and its count
  is lost, so send no link reset while a record is still to come.
- A read packet that the core takes from the command queue while a link reset lasts,
  from the cycle after it takes the run-control packet on, is dropped, counted in
  ``CMD_ERR``, and clears nothing. Such a read can only be one that waited in the queue
  behind the run-control packet, because the core takes no packet while it serves a read
  and the link rejects packets for 1 µs after a run-control packet. A read taken after the
  link reset ends is one that the link took after the reset, and its record reaches the
  event FIFO after the reader has stopped discarding, so the record arrives.
- A read packet that arrives during a domain reset is dropped and counted in ``CMD_ERR``
  (see Resets), and clears nothing.

``REVISION`` tells apart the functions that the host can see. Its bits 15:8 count changes
of that function on new base layers since release 1.4, and bits 7:0 the changes in metal on
those base layers. A design without the register reads 0 at 0x1A, like any unused address.
Release 2.0 is new base layers with release 1.5's function, so it also reads 0x0100.
Release 2.2 changes the peak capture on new base layers and reads 0x0200.
``REVISION`` does not tell the speed grades apart, because both grades are the same die
and the same function: a part's grade is the clock at which it was tested, which its
marking states, and a system running at 120 MHz can use parts of either grade.

Nor does ``REVISION`` tell Henfield-DPP S from Henfield-DPP. Both parts of release 2.2
read 0x0200, because what you see at the pins and registers is the same on both. The
smaller part keeps 512 samples of history per channel where Henfield-DPP keeps 1,024,
but a refit reads back at most 256 samples, so no event, slope or counter differs. The
part is told by its marking, which names the part and its grade, and by its smaller die,
not by a register.

============  ==========  ===============================================================
``REVISION``  Release     Behaviour
============  ==========  ===============================================================
0x0000        1.4         Counters clear only on ``rst_n`` and the clear-counters flag
0x0001        1.4.1       Counters also clear on read. A read taken from the queue while
                          a link reset lasts is served: its record is discarded and its
                          counter cleared, so the count is lost
0x0100        1.5 to 2.1  As 1.4.1, but a read taken while a link reset lasts is dropped
                          and counted in ``CMD_ERR``, and its counter keeps its count
0x0200        2.2         As 0x0100, but peak capture makes one event for each pulse: after
                          an event a channel triggers again only once ``v`` has fallen to
                          ``TRIG``, or on a step on the pulse's tail (Sample processing)
============  ==========  ===============================================================

``SLOPE[c]`` is sampled at an unspecified cycle while the read is served.

Sample processing
-----------------

Every enabled channel's samples pass through the steps below, in sample order. All
arithmetic is two's complement, ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), and ``sat32`` clamps to the signed 32-bit range. Channel state is
named per channel: ``x_prev``, ``slope`` (signed 32 bits), ``blank`` (a count of
samples), the pole states ``y[p]`` (signed 32 bits), and the peak state ``tracking``,
``peak``, ``pile`` and ``trigger_ts``.

A **priming sample** is the first sample of a channel after any of these: ``rst_n``, a
datapath reset, the channel's enable rising, a realignment of its bus (see ADC buses),
or a missing pair at the sequencer (which primes all eight channels). A priming
sample sets ``x_prev = x``, ``y[p] = 0`` for every pole, ``blank = 0``, ``tracking = 0``,
and cancels any pending refit. It makes no event. ``slope`` is cleared to 0 by ``rst_n``,
by a datapath reset and by the channel's enable rising, and is kept otherwise.

For every other sample *x* (14 bits, unsigned):

1. Difference: ``d = x - x_prev``; then ``x_prev = x``.
2. Reset detection: the sample is a **reset sample** if ``blank == 0`` and ``d <= -R``.
3. Blanking: a reset sample is **blanked**, sets ``blank = B`` with
   ``B = max(HOLDOFF, 64)``, and starts a refit (below). Any other sample that arrives
   with ``blank > 0`` is blanked and decrements ``blank``. So the reset sample and the
   *B* samples after it are blanked.
4. Slope subtraction: ``e = sat32((d <<< 16) - slope)`` for a sample that is not
   blanked, and ``e = 0`` for a blanked sample.
5. Slope tracking, for a sample that is not blanked and has ``-S < (e >>> 16) < S``:
   ``slope = slope + (e >>> m)``.
6. Refit result: on the last blanked sample (the one that brings ``blank`` to 0), a
   pending refit result replaces ``slope``, so the next sample is the first to use it.
7. Shaper: with ``u[0] = e`` and for each pole *p* in turn,
   ``y[p] = sat32(y[p] - (y[p] >>> k_p) + (u[p] >>> k_p))`` and ``u[p+1] = y[p]``.
   A blanked sample passes ``u[0] = 0``, so each pole decays toward the baseline.
8. Peak capture, on ``v = clamp(y[last] >>> 14, 0, 65535)``, described below.

Refit. The history keeps each channel's raw samples in pairs, and pairs are counted
from the channel's last priming sample, which is the first sample of the first pair.
Let *k* be the number of the channel's samples from its priming sample up to, but not
including, the reset sample. The refit uses the most recent *n* complete pairs before
the reset sample, with *n* the smaller of 128 and ``floor(k / 2)``; when *k* is odd the
sample just before the reset sample is the first of an unfinished pair and is left
out. Over the 2\ *n* samples of those pairs, in time order *s*\ :sub:`0` ..
*s*\ :sub:`2n-1`, it forms the 2\ *n* - 1 differences ``s[i+1] - s[i]`` and keeps those
with ``-S < diff < S``. With *c* kept differences of sum *Σ*: if ``c >= REFIT_MIN`` and
*c* > 0, the result is ``sign(Σ) * floor(|Σ| * 65536 / c)``, else there is no result and
``slope`` stays as tracked. A refit uses the ``REFIT_MIN`` and ``STEP_THR`` that stand
when the reset sample arrives, or later values written within 64 samples of it: do not
change them while a refit runs. A reset sample while ``blank > 0`` is not possible (step 2),
so refits of one channel never overlap.

Peak capture makes one event for each pulse. Besides ``tracking``, ``peak``, ``pile`` and
``trigger_ts``, each channel keeps ``armed``, which a priming sample sets to 1. After an
event the channel is not armed, and it stays so on the pulse's tail until ``v`` falls to
``TRIG`` or below. While it is not armed and not tracking, ``peak`` holds the ``v`` of the
last sample and ``pile`` a step seen on the tail. A blanked sample ends any peak without an
event: ``tracking = 0``, ``armed = (v <= TRIG)``, ``pile = 0``, ``peak = v``. For every
other sample, with *step* meaning ``(e >>> 16) > S``:

* ``tracking == 0``, ``armed == 1`` and ``v > TRIG``: ``tracking = 1``, ``peak = v``,
  ``pile = 0``, ``trigger_ts`` = this sample's timestamp.
* ``tracking == 0`` and ``armed == 0``: if ``v <= TRIG``, ``armed = 1``. Otherwise, if
  ``pile`` or *step*, and ``v > peak``, a step on the tail has made ``v`` rise:
  ``tracking = 1``, ``pile = 1``, ``trigger_ts`` = this sample's timestamp. Otherwise
  ``pile = 1`` on *step*. In each case ``peak = v``.
* ``tracking == 1`` and ``v >= peak``: ``peak = v``, and ``pile = 1`` on *step*.
* ``tracking == 1`` and ``v < peak``: a pulse event {channel, ``pile``, ``peak``,
  ``trigger_ts``} is made, where ``pile`` includes this sample's *step*. Then
  ``tracking = 0``, ``armed = (v <= TRIG)``, ``pile`` = *step* and ``peak = v``.

So an isolated step gives one event, with the height of its pulse and the timestamp of the
first sample over ``TRIG``. A second step on the tail gives its own event, marked pileup,
with the timestamp of the first sample at which ``v`` rises again and the height that the
two pulses reach together. A step whose pulse never lifts ``v`` above the falling tail
gives no event of its own.

The timestamp is a 27-bit counter of ``clk_core`` cycles. A sample's timestamp is the
count in the cycle in which the sequencer issued it, so successive samples of one
channel are exactly 8 apart, and the eight channels of one frame take eight successive
counts. The counter wraps. On a rising edge of ``sync`` (synchronized, so 2 to 3 core
cycles late) it loads the preset value. A preset packet only writes the preset value;
a ``sync`` edge in the same cycle loads the value held before that write. ``rst_n`` sets
the preset value to 0.

Events leave in the order of the samples that end their peaks.

Sequencer
---------

The core reads one FIFO entry, one sample of each bus, every two core cycles, and issues
the bus A sample in the first cycle and the bus B sample in the second. When both buses
are aligned and in step, the channel order is 0, 4, 1, 5, 2, 6, 3, 7. A channel is issued
exactly every 8 core cycles. After ``rst_n``, a datapath reset, or a missing pair, the
reader waits until the FIFO holds three entries before it reads again. A read cycle that
finds the FIFO empty is a missing pair: it counts in ``MISSING`` and primes all
channels. An entry is read in every second core cycle whatever channels are enabled, and
its frame errors are counted then. While ``CHAN_EN`` is 0 the reader only drains the FIFO
and counts no missing pair. The capture logic stores no sample of a disabled
channel in the FIFO: the entry carries that lane's slot and frame bits with its valid bit
clear, and the reader drops it as it drops discarded samples.

A channel's samples are issued from the first sample that the capture logic takes after
its ``CHAN_EN`` bit has passed the ``clk_adc`` synchronizer, two to three ``clk_adc``
cycles after the write reaches the core, and that sample is a priming sample. The
channel's samples already in the FIFO are dropped, unless the bit was low for fewer than
about 16 core cycles (two writes queued back to back); the channel then resumes from
samples stored while its bit was high, and the first sample after any that was not
stored is a priming sample. A channel whose bit falls is dropped from the next entry that
the sequencer reads. In the first two capture cycles after a restart or a front-end
reset every sample is stored, and the sequencer drops those of disabled channels.

Resets
------

``rst_n`` clears everything. It is asserted asynchronously and released into each clock
domain through a synchronizer, and it must stay low for at least 200 ns with all three
clocks running. The core is ready for commands 16 ``clk_host`` cycles after ``rst_n``
rises.

A run-control packet starts one or more domain resets. Each is a pulse of 32
``clk_core`` cycles, timed by a counter that only ``rst_n`` clears, and passed to its
clock domain through a synchronizer.

==============  ============  =====================================================
Reset           Domain        What it clears
==============  ============  =====================================================
Front end       ``clk_adc``   Bus alignment and slot counters; the input FIFO's
                              writer stops while it lasts
Datapath        ``clk_core``  Sequencer, every channel's state, history counts and
                              refits; the input FIFO's reader drains, and no event
                              is written
Link            ``clk_host``  Event serializer; the event FIFO's reader discards,
                              one per ``clk_host`` cycle, every entry written
                              before the reset ends, and ``host_evt_valid``
                              stays 0 until it has done so (at most 256
                              ``clk_host`` cycles after the reset)
==============  ============  =====================================================

Configuration registers and status counters are kept through a domain reset. While a
domain reset lasts, its port accepts nothing: ``host_evt_valid`` is 0 during a link
reset, and ADC samples that arrive during a front-end or datapath reset are dropped.
Command packets are served by logic on ``rst_n`` alone, but a packet whose first nibble
arrives while a domain reset is in progress, or within 1 µs after the run-control packet
that started it, is dropped whole and counted in ``CMD_ERR``. Hold ``host_cmd[4]`` low
for 1 µs after a run-control packet. A run-control packet that waits behind a read starts
its resets only once that read's record is in the event FIFO, so also hold
``host_cmd[4]`` low until 1 µs after the records of earlier reads have arrived.

Values after reset
------------------

No state from before ``rst_n`` reaches a pin after it. From the rise of ``rst_n`` you see
the following.

===============================  ==============================================================
Observation                      Value
===============================  ==============================================================
``host_evt_valid``               0 until the first record or pulse event made after the reset
First six bytes on the link      One whole record or pulse event made after the reset
First read of a register         Its reset value in the register table, and 0 for ``SLOPE[c]``
First event of a channel         Made from the samples after the channel is enabled, the first
                                 of them a priming sample, with ``slope`` starting at 0
===============================  ==============================================================

After a datapath reset the last row holds for the samples after the reset, while the
registers keep their values.

Where requests meet
-------------------

================================================  =============================================
Case                                              Outcome
================================================  =============================================
Pulse event and record in one cycle               The pulse event is written, the record waits
Pulse event at a full FIFO                        Dropped, ``DROPS`` counts
Counter clear and increment in one cycle          The counter reads 0
Counter read and increment in one cycle           The record carries the count before the
                                                  increment; the counter restarts at 1
Counter read and clear-counters flag              Cannot meet in one cycle: the core takes
                                                  no packet while it serves a read
Two register writes to one address                Applied in packet order
Register write, then read of that address         The read returns the written value
Preset packet and ``sync`` edge in one cycle      The counter loads the old preset
Refit result and slope tracking on one sample     Cannot happen: the result lands on a
                                                  blanked sample, which is never tracked
Eight refits at once                              All finish before their blanking ends,
                                                  since blanking lasts at least 64 samples
History write and refit read on one SRAM          The write keeps its slot. Reads are at least
                                                  two cycles apart and never in the cycle of a
                                                  write or the one before it, so a read waits
                                                  up to two cycles
Event FIFO write and read on one address          Cannot happen: an entry is read only after
                                                  its write pointer has crossed
Reset sample while blanked                        Not a reset sample; treated as blanked
Priming sample while blanked                      Blanking and the pending refit are cancelled
================================================  =============================================

Test mode
---------

With ``test_mode`` = 1, every flip-flop is clocked from ``clk_core``, the reset
synchronizers pass ``rst_n`` straight through, and every clock gate is opened by
``scan_en``. Eight scan chains shift in on ``adc_a_data[3:0]`` (chains 0 to 3) and
``adc_b_data[3:0]`` (chains 4 to 7) and shift out on ``host_evt_data[7:0]`` (chain *i*
on bit *i*), one bit per ``clk_core`` cycle while ``scan_en`` = 1, at up to 20 MHz.
Keep ``test_mode`` and ``scan_en`` at 0 in operation.

With ``test_mode`` = 1 and ``scan_en`` = 0 the command, register and record logic works as
in operation, with ``clk_core`` in place of all three clocks, and every response is
cycle-exact. ``host_evt_data`` carries the chains' outputs whenever ``test_mode`` is 1, so
only ``host_evt_valid`` shows a record. Keep ``CHAN_EN`` at 0 in test mode. With the event FIFO empty
and ``host_evt_ready`` = 1, the record of a register read starts (``host_evt_valid`` rises) at the 21st rising edge of ``clk_core``
after the first edge that samples ``host_cmd[4]`` = 0 at the end of the read packet.
