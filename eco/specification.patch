--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -32,7 +32,7 @@
 ``dpp_event_fifo``        core, host   Two 256x32 two-port SRAMs, drop and count when full
 ``dpp_host_tx``           host         Six bytes per event on the valid/ready link
 ``dpp_cmd_rx``            host         Packets from ``host_cmd``
-``dpp_regs``              core         Registers, counters, run control, register records
+``dpp_regs``              core         Registers, counters cleared on read, run control, register records
 ``dpp_timestamp``         core         27-bit timestamp, loaded on ``sync``
 ========================  ===========  ============================================================
 
@@ -291,3 +291,9 @@
 the GDS are those of release 1.4. Every release 1.4 target above holds on the changed
 layout, power included, measured with the changed bench in the same three workloads; the
 cells that the change uses meet setup and hold at the slow and fast corners in both modes.
+
+In release 1.4.1 a counter read clears the counter in the cycle in which the read takes its
+value, the ninth ``clk_core`` cycle after ``dpp_regs`` takes the read packet from the
+command queue, and before the record waits for room in the event FIFO; an event of that
+cycle becomes the first count after the read. ``REVISION`` reads 0x0001. Both changes sit in ``dpp_regs`` and use spare cells near
+it; the ECO and its masks are in the run record of the release.
