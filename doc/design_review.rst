Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. Each fault below was shown with a failing
case, and the plan was fixed before the RTL was written. The last column names the test
or run that covers the fix. Bench runs are the top-level testbench's runs (``+test=``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A datapath reset while the event FIFO is empty resets a 9-bit Gray write pointer
       in one step, so the host side samples a mixed code, counts entries that do not
       exist and sends a stale event. A front-end reset does the same to the input
       FIFO, and a reset that waits for an acknowledge never ends while ``clk_adc`` is
       stopped.
     - high
     - FIFO pointers, their synchronizers and storage are cleared by ``rst_n`` only. A
       domain reset stops its writer, and a reader in reset drains to the synchronized
       write pointer. No reset waits on another clock.
     - Bench run ``resets``: each domain reset alone in mid-traffic and swept over the
       cycles of a pointer transfer, no stale or repeated event. Run ``adc_stop``.
   * - R2
     - A refit reads 128 words behind the write address while a channel enabled 100
       samples before its reset has written only 50, so unwritten SRAM words reach the
       slope, the poles and the event link.
     - high
     - Each channel counts its complete pairs since priming (saturating at 128) and the
       refit reads only those. Below ``REFIT_MIN`` differences the tracked slope is
       kept.
     - Bench run ``refit``: resets within 50 samples of an enable and of a datapath
       reset. Four-state simulation shows no unknown output.
   * - R3
     - A link reset clears the command receiver, so the packet that ends it is lost,
       and a reset that starts a few host cycles after its packet cuts the next packet,
       whose data nibbles are then decoded as an opcode.
     - high
     - Domain resets are pulses timed in the register block by a counter that only
       ``rst_n`` clears. The command path is on ``rst_n`` alone. A packet starts only
       after ``host_cmd[4]`` has been low for a cycle, and a packet that meets a reset
       is dropped whole.
     - Bench run ``resets``: each run-control reset followed at once by a register
       write, read back as a record; a packet sent during a reset is dropped and
       counted.
   * - R4
     - Under two-channel load the stage gate of a pipeline stage holding channel 4
       stays shut because the next valid is 0, so the stale valid never clears and the
       sample is processed about seven times.
     - high
     - Valid bits and channel tags are clocked by the unit clock. Only data registers
       sit behind stage gates.
     - Bench runs ``two_channel`` and ``single``, checked event by event against the
       model.
   * - R5
     - The plan's units add to about 11,000 logic cells, against the 32,000 placed
       cells of the requirements, while the trial core was sized for 32,000.
     - high
     - The first synthesis counts cells per unit. ``POLES`` is set to the value nearest
       32,000 and the measured count becomes the planned size. Nothing is added to
       reach a size, and the outline follows the measured area.
     - First synthesis run record in runs/, cell count per unit, and the README's
       planned against measured row.
   * - R6
     - At the measured size the history block (two 417 um SRAM columns) and the event
       FIFO pair (703 um wide) do not fit side by side in one band of the core.
     - high
     - The event FIFO pair is placed on the east edge south of the history band. A
       floorplan check holds macros clear of each other's halos and of the keep-out.
     - Floorplan check in CI, seen to fail on a bad placement. Placed layout picture.
   * - R7
     - The output pads' Liberty ``max_capacitance`` at the slow corner is 2.1 pF
       (16 mA) and 2.6 pF (30 mA), against the 10 pF board load, so every host output
       fails the electrical check.
     - high
     - ``sg13g2_IOPadOut30mA``, whose tables reach 30 pF. The outside pins are listed
       as macro pins with that reason.
     - Sign-off electrical and output timing items at every corner.
   * - R8
     - One refit engine serving the channels in turn takes at least 137 cycles each,
       so eight coincident resets finish after about 1,100 cycles and later channels
       restitch with a stale slope.
     - medium
     - One refit reader per SRAM, all running at once, and one shared divider. The
       result lands on the channel's last blanked sample, at least 64 samples after
       the reset.
     - Bench run ``refit``: eight channels reset in one frame at the shortest holdoff.
   * - R9
     - Bus B marks slot 0 one ADC cycle after bus A, so one slot field per entry rotates
       bus B's channels. A noise pulse on a frame bit relabels channels and gives false
       resets.
     - medium
     - One slot counter and slot field per bus. A frame bit out of place is counted,
       and slot 0 moves only after three repeats. The samples after a realignment are
       priming samples.
     - Bench run ``alignment``: skewed buses, a stray frame pulse and a realignment.
   * - R10
     - After an enable, ``x_prev`` is stale, so the first sample makes a full-scale
       false event at every run start.
     - medium
     - The first sample after an enable, a missing pair or a realignment is a priming
       sample and makes no event.
     - Bench run ``refit``: a channel enabled mid-run makes no event from its first
       sample.
   * - R11
     - With the ``clk_adc`` side, synchronizers, host side and unit trees running
       freely, the part of full-load power that does not scale with the channel count
       is 20 to 25%, so two-channel power comes to about 40% of full load.
     - medium
     - The ``clk_adc`` side stops with no channel enabled, the input FIFO is gated per
       entry, unit gates open per sample and the host side on link activity. Power is
       estimated for the three workloads on the placed netlist.
     - Power report for the three workloads (scripts), gated-flop share script.
   * - R12
     - A history write address shared by all channels ties the pairing of samples into
       words to the sequencer's frame phase, which a testbench cannot see, so the
       refit result could not be predicted bit for bit.
     - medium
     - Each channel pairs its samples from its priming sample and keeps its own word
       pointer.
     - Bench run ``refit`` against the model's refit results.
   * - R13
     - On the first synthesized netlist idle power was 16.3% and two-channel power
       40.3% of full load. The sequencer's sample registers, the timestamp counter and
       several control registers ran freely and toggled in every workload.
     - high
     - The sequencer's sample registers load only for issued samples behind gates,
       while its read state stays on the free clock. The timestamp's upper 23 bits step
       behind a gate once in 16 cycles. Bank enables, the slope read, event FIFO
       pointers and reset counters moved behind gates.
     - Power of the three workloads on the final netlist (scripts/power_ratios.py),
       gated-flop share, all bench runs.
   * - R14
     - With one channel enabled each unit gate opens one cycle in eight. If a gate
       opened only for the entering sample, the next stage, a pole's precomputed term,
       the valid bits and a 137-cycle refit would get no clock edge in time.
     - high
     - Each unit gate's enable is registered from the look-ahead and stays open while a
       sample is in any of the unit's stages. Valid bits and tags run on the unit clock,
       and the refit readers and divider keep their own gates open while they work.
     - Bench runs ``single`` and ``two_channel``, event by event against the model, and
       ``refit`` with resets soon after an enable.
   * - R15
     - After the ``clk_adc`` side restarts, a frozen slot counter two slots off hands
       another channel's samples to channel 0, and they stay in its refit history.
     - medium
     - The capture logic clears its alignment before its clock stops, so after a restart
       or a front-end reset no sample is written until a frame bit sets the slot counter.
       Each channel counts its history pairs from its last priming sample.
     - Bench runs ``adc_stop`` and ``alignment``.
