--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -122,9 +122,10 @@
 =======  =========  ==========================================================
 
 Events and records share one FIFO of 256 entries. A pulse event that finds the FIFO full
-is dropped and counted in ``DROPS``. A record waits until there is room, so it is never
-lost, and it is written in a cycle in which no pulse event is written. A record leaves
-after every event that was already in the FIFO when the read reached the core.
+is dropped and counted in ``DROPS``. A record waits until there is room, so a full FIFO
+never loses it (a link reset does, see Resets), and it is written in a cycle in which no
+pulse event is written. A record leaves after every event that was already in the FIFO
+when the read reached the core.
 
 Command queue
 -------------
@@ -163,11 +164,47 @@
 0x14     ``CMD_ERR``      ro      0          Command packets dropped
 0x18     ``ID``           ro      0x4450     Device code
 0x19     ``POLES``        ro      0x0005     Number of shaper poles
+0x1A     ``REVISION``     ro      0x0001     Metal revision of the design
 0x20+c   ``SLOPE[c]``     ro      0          Bits 31:16 of channel *c*'s slope
 =======  ===============  ======  =========  ================================================
 
 The status counters (0x10 to 0x14) are 16 bits, saturate at 0xFFFF, and are cleared by
-``rst_n`` and by the clear-counters flag. A clear and an increment in one cycle leave 0.
+``rst_n``, by the clear-counters flag and by a read of their own address. A clear by the
+flag and an increment in one cycle leave 0.
+
+A read of a counter takes its value and clears it in one ``clk_core`` cycle, the ninth
+after the core takes the read packet from the command queue. No event is lost or counted
+twice across a read: an
+event of that cycle or later counts after the read, and every earlier one is in the value
+that the record carries. The value of a saturated counter is 0xFFFF, and the counter
+starts again from 0 (or 1, with an event in the read's cycle). So the sum of the values
+read from a counter and its count at the end is the number of its events since the last
+``rst_n`` or clear-counters flag, as long as it never saturated in between.
+
+- A read waits for room in the event FIFO only after it has taken its value. Events of
+  the counter during that wait, such as pulse events dropped at the full FIFO while a read
+  of ``DROPS`` waits, count after the read.
+- A read and the clear-counters flag never meet in one cycle, because the core takes no
+  packet while it serves a read. A clear-counters flag sent before the read clears first,
+  and the read returns the count since then; one sent after the read takes effect once the
+  read's record is in the event FIFO, and clears the events counted since the read.
+- A read of another address clears nothing. A register write to a counter's address is
+  ignored as before.
+- A link reset discards the records that are in the event FIFO or on their way out, and
+  also the record of a read that the core takes while the link reset lasts (see Resets).
+  The counter of a read whose record is discarded has been cleared all the same, and its
+  count is lost. A read packet queued behind a run-control packet with the link-reset flag
+  is taken as soon as the run-control packet is, so a counter read can meet the link
+  reset even when it is sent more than 1 µs after the run-control packet, if both wait
+  behind a read at a full event FIFO. So send no link reset while a record is still to
+  come, and send a counter read only once the records of every read before a link reset
+  have arrived and 1 µs has passed since.
+- A read packet that arrives during a domain reset is dropped and counted in ``CMD_ERR``
+  (see Resets), and clears nothing.
+
+``REVISION`` counts changes of the design made after its base layers: 0x0001 is the first
+such change, which brought the clear on read and the register itself. A design without
+it reads 0 at 0x1A, like any unused address.
 ``SLOPE[c]`` is sampled at an unspecified cycle while the read is served.
 
 Sample processing
@@ -328,6 +365,10 @@
 Pulse event and record in one cycle               The pulse event is written, the record waits
 Pulse event at a full FIFO                        Dropped, ``DROPS`` counts
 Counter clear and increment in one cycle          The counter reads 0
+Counter read and increment in one cycle           The record carries the count before the
+                                                  increment; the counter restarts at 1
+Counter read and clear-counters flag              Cannot meet in one cycle: the core takes
+                                                  no packet while it serves a read
 Two register writes to one address                Applied in packet order
 Register write, then read of that address         The read returns the written value
 Preset packet and ``sync`` edge in one cycle      The counter loads the old preset
