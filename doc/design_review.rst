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
     - First synthesis run record in runs/, cell count per unit, and the planned against
       measured count in the release history (Release 2.0, Targets).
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

Release 1.2 clock plan
----------------------

The clock plan of release 1.2 (the tree built without skew on the data paths, the balance
step that holds back early branches, clock nets on Metal4 and Metal5, and hold repair
only below the margin) was reviewed on the routed layout of trial 13j of the runs table
by a reviewer who had no part in it. The reviewer timed that layout one corner and one
mode to a session and worked the cases below. The figures are trial 13j's. Enable setup
through the gates was found safe at every level: the worst slack at the slow corner is
0.797 ns at the unit gates, 5.022 ns at the second level and 5.769 ns at the third, and
the clock report's worst enable slack is computed the same way. Clock slew at the
registers is 0.065 ns at the typical corner, and at the balance buffers' outputs 0.082 ns,
against the sign-off limit of 0.150 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The balance step holds back SRAM clock pins with the registers around them. One
       balance buffer (0.184 ns at the slow corner, 0.077 ns at the fast) sits ahead of
       seven history SRAM clocks, and both event FIFO SRAM write clocks are behind two
       (0.345 ns at the slow corner). The chip's worst hold path then ends on an SRAM
       data pin (``write_word[14]`` into ``A_DIN[14]`` of history SRAM 1, 0.042 ns at the
       fast corner in both modes), and its worst setup path starts at an SRAM (0.322 ns).
     - medium
     - Trial 13q keeps every SRAM clock pin out of the balance. Register skew fell to
       0.276 ns and the SRAMs came up to 0.21 ns early, but neither the hold cells (865)
       nor the power fell, so release 1.2 keeps the SRAM clock pins in the balance. Hold
       and setup at the SRAM pins are met at sign-off.
     - Sign-off ``slack`` (hold at the slow and fast corners in both modes, setup at the
       slow corner), run 14.
   * - C2
     - An SRAM clock offset would serve better. The worst hold slack at the fast corner
       is 0.042 ns at SRAM data inputs, 0.119 ns at address inputs and 0.156 ns at
       enables, while setup into the SRAMs has at least 3.0 ns. Clocking the SRAMs
       0.3 ns earlier at the slow corner would give about 0.15, 0.23 and 0.27 ns of hold
       and about 0.62 ns on the read path.
     - low
     - Not adopted in release 1.2 (see C1). The offset, derived and shown on its own
       line of the clock report as the specification's Release 1.2 targets allow,
       stays open.
     - README open items. Trial 13q of run 13 measured the nearest layout.
   * - C3
     - The 0.1 ns hold margin is not kept at every SRAM pin. Six ends are under 0.1 ns
       at the fast corner in the functional mode, and two SRAM pins under 0.05 ns in
       shift, because the second balance runs after the hold repair on the global routes
       and the ECO's repair pads only the ends that miss at that point. The settings
       also said that shift paths end on flops alone, while the shift constraints time
       all 418 SRAM inputs.
     - low
     - The margin is the flow's aim, and sign-off asks for hold at or above 0, which
       holds. The settings comment now says that the functional repair's 0.1 ns covers
       the SRAM inputs in both modes.
     - Sign-off ``slack`` at the fast corner in both modes, run 14.
   * - C4
     - The balance step's claims do not hold exactly. The latest sink of trial 13j sits
       behind three balance buffers, and 6 of 79 balance buffers add more than the
       0.15 ns step at the slow corner. The step closed a 0.25 ns window on the global
       routes, and the routed skew is 0.393 ns.
     - low
     - The step's comment now calls 0.15 ns an aim, not a bound. The routed skew is
       what counts, and it is measured on the extracted layout.
     - ``make clock-report`` on the final layout, run 14.
   * - C5
     - The balance step chooses from the functional ``clk_core`` sinks, yet it also
       delays the ``clk_core`` inputs of the ADC and host test clock muxes (four and two
       balance buffers). In shift mode the skew is 0.452 ns at the slow corner and
       0.163 ns at the fast, and the tightest shift crossing (ADC to core, a Gray write
       pointer bit into its synchronizer) has 0.073 ns of hold.
     - low
     - None. Shift skew has no target, and shift hold is repaired and signed off at
       both corners. Every chain crossing has its lockup latch (16, two per chain), and
       the worst lockup latch input holds 0.129 ns at the fast corner.
     - Sign-off ``slack`` in the shift mode at the fast corner, run 14.
   * - C6
     - The clock report counts the lockup latches as registers, and the earliest
       ``clk_core`` sink at the slow corner is one (``scan_lockup_3_1``). Flops and SRAMs
       alone give 0.379 ns against 0.393 ns.
     - low
     - None. The report keeps the latches in the register count, which can only widen
       the figure that the target limits.
     - ``make clock-report``, run 14.
   * - C7
     - The balance buffers on free-running branches toggle in every cycle (30 of them,
       0.069 mW at the typical corner), against power targets that release 1.1 met with
       no margin.
     - high
     - Measured in every trial of run 13. Release 1.2 misses the full-load, two-channel
       and idle power targets, and run 14 lists the misses with their causes.
     - ``make check-power``, run 14.

Release 1.3 power plan
----------------------

The power plan of release 1.3 (disabled channels' samples kept out of the ADC capture
registers and the input FIFO, the sequencer's free-running registers and read-and-drop
path gated, and a history unit with a gate for each channel) was reviewed on its RTL by a
reviewer who had no part in it. The reviewer ran the locked testbench (12 of 12 runs
passed) and scratch benches that run the new front end beside release 1.2's on the same
stimulus, and worked the cases below. The history unit's gate for each channel was later
dropped (run 15), so the history cases apply to an RTL that is not released.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A ``CHAN_EN`` bit low for 12 core cycles or less (two writes queued back to back
       behind a register read while the event link stalls) leaves a gap in the channel's
       samples with no priming sample after it: the sequencer primes on an older sample
       still in the FIFO, the ADC side drops the next one, and the one after is issued
       unprimed, so one difference spans two samples.
     - medium
     - A valid lane that is not stored leaves its slot's first flag set, so the next
       stored sample of the channel is a priming sample.
     - The reviewer's side-by-side bench against release 1.2: 0 mismatches over 16 runs
       at lows of 1 to 12 core cycles. No locked bench run lands such a low.
   * - P2
     - The plan said that a re-enabled channel's samples already in the FIFO are
       dropped. After a low shorter than about 16 core cycles, the channel resumes from
       samples captured before the write.
     - low
     - The specification (Clocks) and the interface document (Sequencer) now state the
       exception. No RTL change.
     - The reviewer's bench counts such resumptions: none for lows of 16 core cycles or
       more.
   * - P3
     - The channel synchronizer runs on the capture clock, so after a restart from
       ``CHAN_EN`` = 0 its bits are old for two capture edges, and slots 0 and 1 of the
       first aligned frame can be dropped while slots 2 and 3 are kept, which release 1.2
       never does.
     - low
     - Every sample is stored until the capture clock has run two cycles after a restart
       or a front-end reset, so the first frame is taken or dropped whole as in release
       1.2, and the sequencer drops the disabled channels' samples.
     - ``make check-adc-capture`` (549 restarts and 100 front-end resets), and the locked
       runs ``adc_stop`` and ``alignment``.
   * - P4
     - The crossings configuration did not name the new crossings: the channel enables
       into the ADC domain, and the FIFO lanes' sample bits, whose registers no longer
       end in ``value``.
     - medium
     - Both are listed in the sign-off configuration, the enables as synchronizers with
       the reason that each bit decides only its own channel's samples.
     - Sign-off ``crossings``: 8 synchronizer rows from ``chan_en``, 224 qualified rows
       from the lanes.
   * - P5
     - No locked bench run lands an enable write in the one-cycle window between the
       pin register's load and the lane's store. A mutant that stores a lane whose pin
       register did not load (``pin_kept`` stuck at 1) survives, and it would issue
       another slot's sample.
     - low
     - The bench is locked, so a directed test of the ADC capture logic alone was added:
       it changes the enables at every phase and checks every stored lane against the
       bus pins.
     - ``make check-adc-capture``, and its self-test, which fails that mutant. Up to
       release 1.4.1 the sign-off mutants check counted it as a survivor; from release
       1.5 the bench's ``counter_missing`` case toggles channel enables at twelve phases
       against their slot and catches it at both grades' clocks.
   * - P6
     - The specification's clock gating paragraph, as first changed, gave each history
       SRAM a gate of its own and let every synchronizer run freely while the event
       FIFO's read-pointer synchronizer sat behind a gate; both were trial states that
       the release does not keep.
     - low
     - The paragraph describes the released RTL: release 1.2's history unit, and
       synchronizers that all run freely.
     - Reading of the specification (Clocks) against the RTL of release 1.3.

A second review, by another reviewer who had no part in the plan, worked the fixes and
the final RTL against release 1.2 on the same stimulus: 144 runs of about 215,000 core
cycles with short ``CHAN_EN`` lows, restarts, front-end and datapath resets and bus slips
gave no mismatch, no unprimed gap and no counter difference (the same runs on the RTL
before the fixes failed all 144), and 13,852 restarts and 5,712 front-end resets left no
sample out after a restart. In idle with ``clk_adc`` running no new gate output or new
flop toggles; only the clock pins of the 20 new ``clk_adc`` gates and the sequencer's two
new gates do. Every new gate passes every shift edge with ``scan_en`` high. The locked
testbench passes 36 of 36 runs (three seeds) on the released RTL. One change in
behaviour is allowed by the interface document and left as it is: a channel switched on
while ``clk_adc`` is stopped loses one sample after the clock restarts, and is primed on
the next one, where release 1.2 issues that sample. The event FIFO synchronizer gate of
run 15's trials 15m and 15p was reviewed as exact (90 runs against release 1.2, no
mismatch), but the release does not keep it.

Release 1.4.1 change
--------------------

The change of release 1.4.1 (status counters cleared by a read of their own address, and
``REVISION`` at 0x1A), its patched interface document, specification, RTL and bench, and
the netlist change on the spares were reviewed by a reviewer who had no part in them. The
reviewer applied the four patches of ``eco/`` to release 1.4, worked the cases below with
scratch probes in the simulator, ran equivalence and scan shift on the changed netlist,
the changed bench on it (12 of 12 runs), and static timing with the changed layout's
parasitics; the netlist and layout figures below are from the same change mapped onto an
earlier release 1.4 candidate, and run 19 gives those of the release. Found sound: a counter event in the cycle before, in or after the read's
capture cycle counts exactly once (DROPS, both frame-error counters and MISSING; CMD_ERR
cannot count in its own read's capture cycle); drops during a DROPS record's wait count
after the read; a saturated counter reads 0xFFFF and restarts at 0, or 1; reads of the
other 251 addresses clear nothing; ``rst_n`` in mid-read leaves 0 and no record; a read
and the clear-counters flag cannot meet in one cycle, for any register state (a counter
read needs ``payload[3]`` at 0, the flag needs it at 1); every new net starts at
``clk_core`` flops; no scan, clock or reset pin moved, and no test pin feeds the new
logic. The longest new path, from ``payload[6]`` through five spares to
``gen_counter[2].value[0]``, has 1.071 ns of setup slack at the slow corner, the changed
clock-gate enables 1.576 ns of setup (slow) and 0.478 ns of hold (fast), and hold through
the new nets is 0.312 ns at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A read waits at a full event FIFO with a run-control packet with the link-reset
       flag queued behind it. A counter read sent over 1 µs after that packet is not
       dropped, and the core takes it right after the run-control packet, while the link
       reset lasts. The reset discards its record, but the counter has been cleared: its
       count is lost (release 1.4 loses only the record).
     - medium
     - Release 1.4.1: the interface document (Registers) states the case and the rule
       that avoids it, and the RTL is left as it is. Release 1.5: the core drops a read
       that it takes while a link reset lasts, counts it in ``CMD_ERR``, and the counter
       keeps its count; ``REVISION`` (0x0100) tells the two apart.
     - The reviewer's probe of the chip RTL with the event FIFO held full (count 3 lost
       on release 1.4.1). From release 1.5 the bench's ``counter_queue`` case, behind
       the ``refit`` run, which fails on release 1.4.1's RTL (``FRAME_ERR_B`` reads 0
       for 3 and ``CMD_ERR`` 0 for 1, twice each).
   * - R2
     - The interface document said that a link reset discards the records that have not
       left the event FIFO, and the Event link section that a record is never lost. A
       record on its way out and one written while the link reset lasts are lost too.
     - low
     - Both sentences now say which records a link reset discards.
     - Reading of the changed interface document against the probe.
   * - R3
     - The locked bench of release 1.4 fails on the RTL of release 1.4.1 (``registers``
       reads 0x0001 at 0x1A, ``adc_stop`` reads cleared counters).
     - none
     - As intended: the function changed. Release 1.4.1's sign-off configuration names
       the changed copy of the sources and bench (``build/rev141/src/design.json``), and
       the locked files stay release 1.4's.
     - ``make rev141-sim`` and sign-off ``bench`` of ``signoff/dpp_chip_1_4_1.toml``; CI
       runs both benches.
   * - R4
     - "Eight cycles after the read reaches the core" named no starting event; the value
       is taken in the ninth ``clk_core`` cycle after the core takes the packet.
     - low
     - The interface document and the specification name the event.
     - The reviewer's probe of ``dpp_regs``.
   * - R5
     - In the changed bench MISSING never counts in its read's capture cycle (0 of 10
       reads), and no case queues a clear-counters flag behind a stalled read or covers
       R1. DROPS and both frame-error counters do count in that cycle (9, 22 and 9
       times).
     - low
     - Release 1.5: the bench's ``counter_missing`` case, behind the ``adc_stop`` run,
       reads ``MISSING`` 48 times, each read followed by a ``clk_adc`` stop 3 to 5 of its
       edges later, so that a missing pair can fall in the read's capture cycle; each
       read must return its count or one more, and the reads must add up to 48.
       ``counter_queue`` queues a clear-counters flag behind a read of ``FRAME_ERR_A``
       that waits at a full event FIFO while bus A counts frame errors.
     - A scratch probe counted 6 to 11 of the 48 reads with a missing pair in their
       capture cycle, in both simulators and at both periods. The bench cannot see
       which reads those are, so a change of its timing could lose them without a
       failure (README, Open items).

Release 2.0 plan
----------------

The plan of release 2.0, the 150 MHz grade (the specification, Release 2.0 targets), was
reviewed by a reviewer who had no part in it and worked from the requirements, the
specification with the plan, the interface document, release 1.5's RTL, both limits files
and the SRAM's Liberty. S1 and S2 come from the earlier review of the grade's draft plan,
T1 to T6 from this one. The reviewer checked by a cycle model of the read rules, reader
and divider queue, and by a small shaper bench of the pole's re-seed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - At 6.667 ns every path with under about 1.62 ns of slack at 120 MHz fails (the
       worst, 0.31 ns on run 20's parasitics, goes to -1.31 ns). Five poles fill the
       7-cycle re-seed, and the bench fixes the test-mode record at the 21st core edge
       and the counter capture at the ninth cycle, so a register added in the front end,
       a pole or the command-to-record path breaks a requirement or the bench.
     - high
     - A latency budget per unit: none added in S0 to S6 or on the command-to-record
       path, which are fixed within the cycle; latency only after the last pole, in the
       refit reader and divider, and in the SRAM read.
     - The locked bench, unchanged, at both grades; placed timing by unit at 6.667 ns
       (``make unit-slack``) before routing.
   * - S2
     - The draft's enable baseline was release 1.3's. Release 1.5's clock table gives
       1.005 ns at the slow corner, so about -0.66 ns at 6.667 ns; the worst is the
       history trunk gate, whose enable ORs 34 terms, and a two-cycle read adds one.
     - high
     - Trunk enable from registers set a cycle ahead from look-ahead terms; each group
       read at 6.667 ns before routing.
     - ``make unit-slack`` (gate enables by group) at placement and global route, and
       sign-off's gating slack at 150 MHz.
   * - T1
     - With the decayed state written a cycle after the update, the fifth pole's entry
       takes a priming seed at the eighth edge after arrival, the edge of the channel's
       next sample, against the seventh in release 1.5 and the requirement's 7 cycles.
     - medium
     - The decay stays in the prefetch cycle and every entry is written at the update
       edge, as in release 1.5; the prefetch is shortened by a one-hot channel select
       registered a cycle ahead.
     - An assertion in ``dpp_pole`` that a seeding update leaves the channel's entry at
       0 at the next edge, which every bench run with a priming sample exercises at both
       grades.
   * - T2
     - A stored decay would use the pole's shift of the entry's write, up to 7 cycles
       before the update's, so a ``SHAPE`` write while channels run would give an update
       that neither setting gives (y lower by 131,072 for y = 2^20, shift 2 to 3).
     - low
     - Removed with T1's fix: the decay is formed in the prefetch cycle from the state,
       so a ``SHAPE`` write mixes the shifts only when it lands in that one cycle, as in
       release 1.5.
     - Reading of the pole's RTL; no locked case writes ``SHAPE`` while channels run.
   * - T3
     - If the history trunk's registered enable holds only the readers' busy and start
       terms and the unit look-ahead, a refit cancelled while a read is in flight closes
       the trunk before the read's capture edge, and the read data loads late.
     - low
     - The trunk's look-ahead terms include the SRAM wrappers' read-in-flight flags.
     - The assertions in ``dpp_history`` and ``dpp_sram_history`` on the capture edge,
       in every bench run, though no locked run cancels a refit while a read is in
       flight. ``make check-history-unit`` does, and its self-test fails the trunk
       enable without the term.
   * - T4
     - The interface's corner case "the read waits a cycle" no longer holds: a read due
       in the cycle before a write goes two cycles later.
     - low
     - The row now says that writes keep their slot and a read waits up to two cycles.
     - Reading of the interface document against the RTL's issue rule.
   * - T5
     - ``REVISION`` was defined by base layers, so release 2.0 on new base layers would
       read 0x0200, while the locked bench wants 0x0100; the Ports table and the
       specification's opening gave only 120 and 60 MHz.
     - low
     - ``REVISION`` names the function that the host sees, which releases 1.5 and 2.0
       share; the grade is the tested clock, on the marking. Both grades are in the
       Ports table and the opening.
     - The locked ``registers`` case (0x1A reads 0x0100) at both grades.
   * - T6
     - The area budget took 350 scan flops as 22,000 um2; at 68.95 um2 each they are
       24,132 um2, so utilization 54.57%, and the power budget counted 300 flops.
     - low
     - Both budgets restated with one flop count and the flop's area.
     - ``make cell-report`` and the utilization figures of the release run.

Derivative plan
---------------

The plan of Henfield-DPP S, the small-die part of release 2.1 (the specification,
Henfield-DPP S (release 2.1)), was reviewed by a reviewer who had no part in it. The
reviewer worked from the requirements, the plan, release 2.0's specification, interface
and floorplan documents, the history RTL, the locked bench and model, the derivative's
draft limits and the kit's views of the 256x32 SRAM, and worked the cases by reading. No
fault was of high severity. The 256-word ring keeps every refit exact, since the oldest
word that a refit needs is overwritten no sooner than 2,048 cycles after the reset, while
at 150 MHz the last of eight refits lands by cycle 458 of the 511 that the shortest
blanking allows. By the reviewer's count the locked workload run already crosses the
255-to-0 wrap on four channels. D1 to D4 are the review's findings. D5 to D7 were found
when the figures of the specification's section were derived again from the kit's views
and the floorplan stage's rules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan gave the history block as about 833 x 480 um. With the column gap, the two
       pin channels and the back-to-back gap it is 853.44 x 634.42 um, or 873.6 x
       654.76 um from the core corner. An event FIFO pair placed from the smaller figure
       stands level with rows 3 and 4, 6.24 um east of the block and inside both 10 um
       halos.
     - medium
     - The block is stated as the floorplan stage places it (D5). The event FIFO pair
       stays against the east edge, south of the block, with its top edge below the
       block's bottom halo.
     - ``make PART=dpp_chip_s check-floorplan-selftest`` in CI: the check fails
       ("FIFO south of the history band") on the pair placed below an 833 x 480 um block
       and passes the derivative's floorplan (run 24). The FIFO's top stood 40.69 um
       below the block in release 2.1 and stands 70.93 um below it in release 2.2
       (floorplan document, Henfield-DPP S).
   * - D2
     - The 512x32 master is named in the constraints, which find the history SRAMs by
       ``ref_name``, and in the flow's settings, the GDS merge, the sign-off macro list,
       the design file, the Makefile's SRAM model and the enable-duty check's self-test.
       On the derivative the two-cycle read exception would match nothing, the merged
       GDS would lack the 256x32 cell, and the own checks would simulate 512 words.
     - medium
     - One table names each part's history macro and depth for every consumer (the
       specification, Henfield-DPP S, One source). The constraints select the SRAMs by
       hierarchy.
     - The derivative's flow through placement and ``make PART=dpp_chip_s early`` in CI,
       whose exceptions check fails on an exception that matches nothing; sign-off's
       timing views list all eight ``gen_channel[*].u_sram.u_macro`` in the two-cycle
       exception; ``make PART=dpp_chip_s check-history-enable`` and its self-test pass
       on the 256-word RTL; sign-off LVS passes on the merged GDS at both grades (run 24).
   * - D3
     - The requirements fix eight 512x32 SRAMs holding 1,024 samples per channel. The
       derivative holds 512, so its memory departs from a stated requirement although
       its function at the pins does not.
     - medium
     - The requirement stays ``dpp_chip``'s. The specification states the derivative's
       memory, eight 256x32 holding 512 samples each, as its own requirement and gives
       the depth of each part.
     - The specification, Henfield-DPP S, Memory of each part. ``design_s.json`` and
       ``signoff/dpp_chip_s.macros.toml`` name the 256x32 master, and sign-off's macros
       check passes on the derivative's layout with eight of them (run 24).
   * - D4
     - The history parameter and the scripts that both parts use change ``dpp_chip``'s
       inputs. Synthesized names and the tree builder's result can move with them, so a
       rebuild at the derivative's commit can give a ``dpp_chip`` layout that differs
       from release 2.0's.
     - medium
     - At the derivative's release ``dpp_chip``'s final DEF and GDS are compared with
       release 2.0's. Where they differ the README says why, and the part's sign-off at
       both grades from that commit is its release.
     - The release run (run 25): ``make signoff`` of both parts from one clean checkout
       of ``bd432d1``. ``dpp_chip``'s synthesized netlist, final DEF and GDS equal
       release 2.0's byte for byte, so its layout is release 2.0's, and its sign-off at
       both grades from that commit is part of release 2.1.
   * - D5
     - The block's 634.42 um and 654.76 um take ``dpp_chip``'s pin channel of 69.48 um
       and gap of 20.34 um, which come from rounding 191.34 um macros to 3.78 um rows.
       With 118.78 um macros the stage's rules give channels of 70.22 um and a
       back-to-back gap and north clearance of 21.08 um, so the block is 636.64 um tall,
       657.72 um from the north edge, with its bottom at core y 945.00 um. A FIFO pair
       with its top at the plan's limit of about 928 um would stand 17.04 um below the
       block, its halo 2.96 um into the block's, where the plan meant the halos to meet.
     - low
     - The specification gives the rows and the block as the stage places them, and the
       FIFO's limit as core y 925.00 um. The stage's 40 um band gap put the FIFO's top
       at 904.31 um in release 2.1; release 2.2 opens the band to 70 um there and puts it
       at 874.07 um.
     - The floorplan check on the derivative holds every macro clear of the other
       macros' halos and passes; the rows and the FIFO stand as given (the floorplan
       document, Henfield-DPP S, Macros; run 24).
   * - D6
     - The plan took the 256x32's read as 5.13 ns, the first entry of its slow Liberty
       table (8 ps of clock slew, 0.8 fF). Release 2.0's 6.43 ns for the 512x32 is the
       entry at 0.107 ns and 5.1 fF, where the 256x32 gives 5.18 ns. On the same basis a
       single-cycle read has 0.35 ns, not 0.40 ns, and the two-cycle read 7.0 ns, not
       7.1 ns.
     - low
     - Both macros are read from the same entry in the specification. The decision
       stands, since either single-cycle figure is no more than the 0.40 ns skew target:
       the derivative keeps the two-cycle reads.
     - Sign-off's setup timing of the derivative at 150 MHz passes with 0.875 ns of
       slack, the history SRAM paths under the multicycle exception (run 24).
   * - D7
     - Utilization counts the SRAMs but not their halos. On the 1,602.72 um core the
       SRAMs with halos leave 1,696,466 um2 of rows, and release 2.0's 672,081 um2 of
       cells fill 39.6% of them on average while utilization reads 52.3%. Release 2.0's
       budget allowed 38.5% (55.0% utilization on ``dpp_chip``), beyond which the pole
       and baseline banks between the SRAM strips were expected to overflow first at
       global route. The core cannot grow to relieve them, because 54 steps give a
       2,363 um die, over the ceiling.
     - medium
     - The derivative takes no utilization ceiling from ``dpp_chip``. It reports row
       fill beside utilization, and its first layout is taken through global route, with
       the overflow recorded, before the outline is frozen. Overflow there is fixed in
       the placement or the RTL's area, not in the outline.
     - The derivative's first layout through global route (run 24): 1,242 gcell edges over
       their adjusted capacity by 3,093 tracks, all with free tracks (``dpp_chip``: 1,496
       by 3,734), 16 edges with more wires than free tracks at the end of the stage, and
       no router violation after detailed routing. The outline stood.

D8 was found on the derivative's layout:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D8
     - The plan expected static IR drop only to fall on the smaller core. On the
       derivative's layout the VSS drop at 120 MHz is 0.230%, against 0.195% on
       ``dpp_chip``, and 0.283% against 0.240% at 150 MHz: about the same current enters
       through the same ten supply pads and a grid with 7% shorter sides, and the worst
       point is a clock buffer near the core's middle.
     - low
     - None needed: the drop stays under a fifth of the 1.6% limit. The grid is kept, and
       the figure is taken from sign-off rather than from the plan.
     - Sign-off's ir check on both configurations of the derivative (run 24).

These figures of the plan were recomputed and hold:

* SRAM area 8 x 49,488.5 + 2 x 96,266.6 = 588,441 um2, from the LEF sizes.
* Core side 1,592.8 um at 53% with release 2.0's cells and spares (1,588.1 um without),
  rounded up to 53 steps of 30.24 um, 1,602.72 um.
* Die 2,333 um, 5,442,889 um2, 90.4% of ``dpp_chip``'s, with one step to spare under the
  ceiling. Above 687,887 um2 of cells (the plan had 687,884 um2), 2.35% more than release
  2.0's, the core takes 54 steps and the die 2,363 um (the plan had 2,364 um).
* Pad ring minimum 2,259 um with nineteen 1 um fillers (the floorplan document gives
  2,260 um), below the die either way.
* Keep-out 400.68 um.
* Single-cycle slack 0.40 ns and two-cycle slack 7.07 ns at the table's first entry
  (0.35 ns and 7.01 ns at release 2.0's entry, D6).
* Enable duty 1/16 + 128/8,192 = 7.81% at full load, none idle.

Sign-off record of release 2.1
------------------------------

Run 26 analysed the released layouts of both parts beyond sign-off: power at every corner
and with glitches, the grid's current density, simulation with extracted delays, and the
paths that the domain resets take through the flops' clear pins. These faults were found
there. Each fix of S1 to S3 changes the RTL, so none is in release 2.1's layouts; release
2.2 has them (Release 2.2 change, below). S4 and S5 stand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A front-end reset falls at any phase of ``clk_adc``, because the pulse of
       ``dpp_regs`` (a ``clk_core`` register) reaches ``u_frontend_reset_sync`` on its
       asynchronous clear. The ADC receiver's registers clear while the input FIFO, reset
       by ``rst_n`` alone, writes an entry: the entry can keep a mixed sample, slot or
       first bit, and the sequencer issues it. On ``dpp_chip`` at the slow corner and 150
       MHz, ``lane_value[10]`` of entry 4 saw its data change 30 ps inside its setup
       window.
     - high
     - Fixed in release 2.2: each domain reset synchronizer takes its pulse as data, with
       only ``rst_n`` on its clear, so the front-end reset asserts on a ``clk_adc`` edge.
     - Release 2.1 failed the timed simulation's ``resets`` case on ``dpp_chip`` at the
       slow corner and 150 MHz and ``make reset-paths`` on 333 front-end class B endpoints
       on each part (run 26). Release 2.2 passes both (run 27).
   * - S2
     - A datapath reset's clear of ``evt_valid`` reaches the event FIFO's ``write_binary``
       more than a period after the pulse at the slow corner (-2.731 ns on ``dpp_chip``,
       -1.324 ns on the derivative at 150 MHz) and within it at the fast corner, so at a
       supply and temperature between them it meets a ``clk_core`` edge while an event is
       written. The binary write count can then take a value that is neither the old nor
       the new pointer, and the event link sends corrupted, repeated or lost events until
       the next ``rst_n``.
     - high
     - Fixed in release 2.2: ``dpp_core`` gives the event FIFO ``evt_valid`` masked by the
       datapath reset pulse, a short path that is high from two edges before the
       synchronizer asserts the reset to 30 edges after it. The reset path check takes
       the clear's paths into the FIFO's writer as two-cycle paths on the assertions
       ``datapath_reset_mask`` and ``datapath_reset_hold``.
     - Release 2.1 failed ``make reset-paths`` on 77 (``dpp_chip``) and 43 (derivative)
       datapath class B endpoints with negative slack (run 26); release 2.2 passes it
       (run 27). No simulation shows the fault: the timed runs met no event in that
       cycle.
   * - S3
     - The same datapath reset can cut a frame error or missing pair flagged in the cycle
       in which the pulse rises, giving that 16-bit status counter's gate a runt clock
       and a mixed count that the host reads.
     - medium
     - Fixed in release 2.2: the same mask on ``frame_error_a``, ``frame_error_b`` and
       ``missing_pair``, under the same assertions.
     - ``make reset-paths``: release 2.1 failed on datapath class B endpoints in
       ``dpp_regs`` (run 26), release 2.2 passes (run 27).
   * - S4
     - Glitches add 23% to full-load standard-cell power at the typical corner and
       120 MHz (27.227 to 33.495 mW on ``dpp_chip``), 73% of it in the shaper, whose
       pole sums drive the data pins of all eight channel banks.
     - low
     - None in release 2.1: the specification's limits are ratios and hold with glitches
       (two-channel 27.8%, idle 5.0%). Holding the unclocked banks' data pins still
       would cut it; not tried.
     - ``make power-glitch`` on both parts (run 26).
   * - S5
     - The router's own power engine gave 28% less sequential power than the timer on the
       same netlist, parasitics and activity, so a grid analysis that took its power
       understated the current (0.043 against 0.051 worst ratio on ``dpp_chip``).
     - low
     - The grid check takes each instance's power from the timer, as the power analyses
       do.
     - ``make check-em`` on both parts (run 26).

Release 2.2 change
------------------

Release 2.2 mends S1 to S3 above and three more faults of release 2.1, all in both parts
and all in the RTL, in one new layout of each part. Each has a bench case or check that
fails on release 2.1's RTL and passes on release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Peak capture, as the interface document gave it, triggered again on the falling
       tail of its own pulse: after an event ``tracking`` was 0, and the next sample over
       ``TRIG`` started a new peak. An isolated step of 2,000 counts at the reset values
       gave six events (450, 425, 379, 322, 263 and 208) where the event's energy field,
       the peak height, asks for one, so
       every pulse added false, lower energies to the spectrum and about six times the
       link load.
     - high
     - The interface document's rule (Sample processing) and ``dpp_peak`` keep an armed
       bit per channel: after an event a channel triggers again only once ``v`` falls to
       ``TRIG``, or when a step on the tail makes ``v`` rise, which is marked pileup. The
       model follows the rule. ``REVISION`` reads 0x0200.
     - The bench's ``peak`` case: one event of 450 at sample 305 for the step, a pileup
       event of its own for a second step 15 samples into the tail, none for a small
       step on a tail. The other cases' expected events are the model's under the rule.
   * - F2
     - A link reset cleared ``host_evt_valid`` and ``host_evt_data`` about a clear-to-output
       delay after a ``clk_core`` edge, at any phase of ``clk_host``, because the link
       pulse reached ``u_link_reset_sync`` on its asynchronous clear. The host could
       sample a valid that was still moving, or a half-cleared byte.
     - high
     - As S1: the link reset asserts on a ``clk_host`` edge.
     - The bench checks at every change of the event outputs that it comes with the last
       rising ``clk_host`` edge (within ``+output_delay_ns``, 12 ns in the timed runs), and
       that a link reset holds ``host_evt_valid`` at 0 once it falls; the ``link_reset``
       case sends link resets while bytes move.
   * - F3
     - ``read_capture`` and ``capture_read`` in ``dpp_sram_history`` failed after a
       datapath reset or ``rst_n`` that cut a refit's reads, on every such run, and at the
       first ``CHAN_EN`` write after some unknown power-up states. They sampled on the
       history clock, which stops while the datapath is in reset, so ``$past(read, 2)``
       still held a read from before the reset whose capture the reset had cleared.
     - low
     - The two checks sample on the free-running ``clk_core``, which the wrapper now takes
       as ``check_clk`` beside the history clock. No other
       assertion samples history on a gated clock: ``seed_written``,
       ``refit_in_blanking``, ``trunk_cover`` and the sequencer's check run on the
       free-running clock and look back one edge at most, and every reset lasts at least
       24 core cycles.
     - The bench's ``refit_reset`` case: a datapath reset and later ``rst_n`` while every
       refit reader reads its history SRAM, with assertions on.

F4 and F5 were found when release 2.2's power was measured (run 27). Neither is fixed in
release 2.2, whose scope was the five faults above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F4
     - Two-channel standard-cell power at 120 MHz is 33.02% of full load on ``dpp_chip`` and
       33.24% on Henfield-DPP S, over the specification's 33.0% for that grade (the
       requirement's 35% holds, and at 150 MHz both parts give 33.0% and 33.2% against 35%).
       At one event per pulse the full-load run needs a step every 16 samples on each
       channel, 2.6 times release 2.1's rate, to keep the link full; the two-channel run
       keeps the full-load channel rate, and its shaper power rose from 1.883 to 2.405 mW
       on the derivative while the full load's shaper, already busy with eight channels,
       did not.
     - low
     - None in release 2.2. S4's remedy, holding the unclocked banks' data pins still,
       would cut it; it changes the RTL and was not tried.
     - ``make check-power`` on both parts (run 27, ``runs/power/27_*``).
   * - F5
     - Henfield-DPP S's idle power at 120 MHz is 1.835 mW, over the specification's 1.75
       mW (release 2.1: 1.690 mW). Its new layout's clock root buffers take 0.085 mW more
       and the clock tree outside the units 0.052 mW more, in every workload; ``dpp_chip``
       gives 1.733 mW.
     - low
     - None in release 2.2; the clock root was not rebalanced for power.
     - ``make PART=dpp_chip_s check-power`` (run 27).
