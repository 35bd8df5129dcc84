Run 02: first layout, scan paths in operation
=============================================

The first run from floorplan to the finished database placed the design with the scan
chains stitched after global placement. Placement missed setup by 1.425 ns and hold by
0.670 ns at the slow corner.

::

   Startpoint: scan_lockup_7_0 (negative level-sensitive latch clocked by clk_adc)
   Endpoint: u_core.u_event_fifo.u_write_pointer_sync.stage1[8]$_DFF_PN0_
   -1.425   slack (VIOLATED)
   Startpoint: adc_a_data[3] (input port clocked by clk_adc)
   Endpoint: u_core.u_datapath.u_history.gen_bank[4].entry_first[8]$_DFF_PN0_/SCD
   -0.711   slack (VIOLATED)

Both setup misses run along scan paths that carry nothing in operation: a lockup latch
between the ADC and host trees, and a scan input from an ADC pin into a core flop whose
crossing bound of 8.333 ns cannot hold a 7.5 ns input delay. The hold miss is the
SRAM's own 0.93 ns hold time on its data pins, which the clock tree stage repairs.

A false path to every scan data pin met timing (0.85 ns after the clock tree), but the
sign-off run then found crossings without a bound, since a false path removes the
crossing's maximum delay. Run 03 replaced it.

=========================  =========  ==========
Stage                      Setup WNS  Hold WNS
=========================  =========  ==========
Placement, no exception    -1.425     -0.670
Clock tree                 0.845      0.100
Finished (extracted)       0.463      0.138
=========================  =========  ==========

The router left 81 markers, all on supply shapes where the pad straps meet the core
ring. Sign-off also failed shift-mode hold at three corners (22 endpoints at the fast
one), since the flow repaired hold under the functional constraints only.
