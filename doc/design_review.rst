=============
Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second reading of the plan added cases
R1 to R4, case 15 came from the mutant draws of run M1 and case 16 from
those of release run R1. Every finding below changed the plan, the
specification or the tests as stated, and each names the test run
(``+test=NAME`` of a testbench) or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One swap instant per tile cannot serve tile (0, 0), which reads for sample n at X - 9 and still adds sample n - 1 at X - 8; the crossbar uses its select 17 cycles after the first read.
     - high
     - Each field group swaps in the cycle its stage first serves sample n; routes and breaks travel in the tile register with the sample. The next preload waits for the last group.
     - ``swap``
   * - 2
     - After a change of coarse delay, window entries w1 to w3 hold samples read under the old delay, so outputs n to n + 2 mix the two delays.
     - high
     - Stated in the specification as three transitional outputs, and reproduced by the model; a new gain code reaches the sums D - 1 periods after the swap.
     - ``swap`` (fine codes 0, 5 and 12)
   * - 3
     - ``evt_ready`` stayed high for two ``clk_evt`` edges after a trigger, so a second trigger could swap a half-loaded shadow set, depending on clock phase.
     - high
     - ``evt_ready`` falls on the edge that takes a trigger and stays low until the handshake is idle and the preload is done.
     - ``triggers``
   * - 4
     - A reset synchronizer on ``rst_n`` kept the AHB-Lite slave in reset one cycle after the bus left reset, losing a transfer in the first cycle.
     - high
     - ``rst_n`` is released synchronously to ``clk`` and used without a synchronizer; recovery and removal are timed.
     - ``resets`` (access in cycle 0); sign-off slack (recovery, removal)
   * - 5
     - 62% utilization counted on the placed area needs partitions of 1.41 to 1.45 mm2 and a die over 7 mm2.
     - high
     - Utilization is counted on the floorplan, on the scan netlist, over the core less SRAMs and halos; the placed figure is reported beside it.
     - floorplan check script; runs table
   * - 6
     - ``rst_evt_n`` during a handshake cleared the index (swap with event 0), and a fabric reset could replay a request.
     - medium
     - The held index has no reset; after its reset the fabric acts only on a request it has seen low first.
     - ``resets`` (each handshake phase)
   * - 7
     - Fine codes 13 to 15 need a fifth window entry and wrapped to entry 0.
     - medium
     - Codes 13 to 15 are taken as 12.
     - ``fine``
   * - 8
     - An AHB-Lite read right after a write to the same bank needs the bank in the write's data phase.
     - medium
     - The read waits one more cycle and returns the new data.
     - ``ahb``
   * - 9
     - Bus ends are valid in different cycles (X + 4 to X + 8); a crossbar loading all at X + 8 misses the column ends.
     - medium
     - The crossbar captures each end in its own valid cycle.
     - ``ends``
   * - 10
     - The west-to-east row path was budgeted at 7.7 ns of 8, leaving nothing for uncertainty, setup, OCV and skew.
     - medium
     - 1.0 ns to the pin, 0.4 ns for the channel and bank 0, 4.5 ns for two additions and the break; skew between exchanging partitions within 0.15 ns.
     - flat timing across the hierarchy; top clock-tree skew report
   * - 11
     - The partition's insertion delay could eat the front-end ports' 2.56 ns.
     - medium
     - Port budgets count from the mean clock arrival; the top's tree reaches each partition's clock pin earlier by its insertion delay.
     - top clock-tree run; flat timing of the ``fe_*`` paths
   * - 12
     - The east strip was too small for the crossbar while the west strip was mostly empty.
     - medium
     - Both strips about 0.30 mm; crossbar in AND-OR form.
     - top placement (east strip utilization and congestion)
   * - 13
     - At ``COLS`` = 6, 448 bits would leave in six cycles, beyond the 56-bit serializer interface.
     - medium
     - ``ch_data`` stays 56 bits; the die carries 4 x ``COLS`` channels below 8.
     - none while ``COLS`` is 8
   * - 14
     - Two flat banks do not fit the partition's width; upright banks need TopMetal1 VDD straps over their periphery zone, and via landings take Metal5 tracks over each bank.
     - medium
     - Upright banks only; TopMetal1 VDD straps at most 38 um apart over the periphery zone; the trial floorplan counts Metal5 tracks over each bank.
     - partition floorplan report (grid reach, Metal5 tracks); global-route overflow
   * - R1
     - An asynchronous ``rst_n`` assertion during an AHB-Lite write could clear the bank address before the write enable, writing another word of the event map.
     - medium
     - A write's bank enable, address and mask come from registers without reset, and reads never write, so an assertion in any phase cannot turn a transfer into a write elsewhere. Only the word whose write data phase the assertion meets can change.
     - ``resets`` (event map contents across a fabric reset during writes); the zero-delay simulation cannot show the race itself, which rests on the structure
   * - R2
     - A request left over from before a fabric reset occupied the handshake, so the start-up trigger was lost and ``evt_ready`` stayed low.
     - medium
     - The fabric acknowledges the request it drops; a trigger taken during a handshake is held and sent when the handshake is idle.
     - ``resets`` (leftover request, then the start-up trigger)
   * - R3
     - The plan called ``rst_n`` asynchronous in its port table and synchronous in its reset section, so its release could go untimed.
     - medium
     - The specification states one rule: asserted asynchronously, released synchronously to ``clk``. The SDC gives ``rst_n`` input delays, so recovery and removal are timed at every fabric register.
     - sign-off slack (recovery, removal) in ``func``; flat timing
   * - R4
     - A trigger sent while ``evt_ready`` was still low at the port, after the fabric had finished its preload, swapped the configuration.
     - medium
     - The trigger carries the value of ``evt_ready`` at its edge. A trigger with the flag low never swaps: it starts a preload only into an empty shadow set, and is otherwise ignored with the sticky status bit.
     - ``triggers``
   * - 15
     - Two handshake mutants survived the mutant draw of the top (run M1): the acknowledge synchronizer's output register without its reset, and the first stage of the ``clk_evt`` reset synchronizer stuck at 1. The bench ran at one clock ratio (6.25), and the specification set no limit on it.
     - medium
     - The specification requires a ``clk_evt`` period of at least two ``clk`` periods, derived from an event-domain reset that meets a raised acknowledge. A new test pulses ``rst_evt_n`` in that state and checks that a held trigger waits for its handshake, and it runs at the limit from both sides. It catches the stuck stage there (run M2). The missing reset changes nothing while ``scan_mode`` is 0 and stays a listed survivor.
     - ``handshake``, ``handshake-slow-clk`` (``clk`` 25.0 ns), ``handshake-fast-evt`` (``clk_evt`` 16.0 ns, ``make sim-boundary`` only)
   * - 16
     - Eight mutants survived the release draws (run R1). No test took a swap trigger across an event-domain reset with the next trigger arriving before the swap boundary, which only a ``clk_evt`` period near two ``clk`` periods allows, and none looked at the partition's forward outputs between their loads, which the top's ports never show.
     - medium
     - Two tests from the specification: ``swap_event_reset`` in the top's own bench (at the ratio limit, ``clk`` 25 ns), and the partition testbench's ``forward`` run as an extra bench of the partition's sign-off. The other survivors change nothing that the specification defines at the ports in mission mode, and no equivalence proof of them finished (run M3, table below).
     - ``swap_event_reset``; ``forward`` (``tb/mbf_partition_tb.sv``)

Mutant survivors
================

The survivors of the release draws and what became of each (run M3). A
survivor that no test can catch is equivalent at the ports only by the
reasoning of the run record, since the equivalence checker gave no proof.

.. list-table::
   :header-rows: 1
   :widths: 10 6 34 20 30

   * - level
     - mutant
     - change
     - outcome
     - evidence
   * - ``mbf_top``
     - 93
     - ``u_sequencer.take_swap`` inverted at ``next_event_q``
     - killed by ``swap_event_reset``
     - STATUS reads SHADOW_EVENT 3 for 2, then the sums differ
   * - ``mbf_top``
     - 13
     - the SE partition's row forward gate enable inverted
     - reasoning only
     - the crossbar reads the register when it holds the row sum of X + 3, equal to that of X + 4; the equivalence checker gave no answer
   * - ``mbf_top``
     - 30
     - the crossbar's west-row strobe a cycle late
     - reasoning only
     - the forward registers hold the west rows from X + 5 to X + 12; no answer from the equivalence checker
   * - ``mbf_top``
     - 101
     - the acknowledge synchronizer's output without reset
     - reasoning only
     - equivalent while ``scan_mode`` is 0 (run M2); no answer from the equivalence checker, with the partitions as black boxes
   * - ``mbf_partition``
     - 101
     - the column forward register loads in every cycle while the forward enable is set
     - killed by ``forward`` (partition testbench, an extra bench, which a release draw does not count)
     - ``col_fwd_out`` changes between loads
   * - ``mbf_partition``
     - 103
     - the row forward gate enable stuck at 1
     - killed by ``forward`` (partition testbench, an extra bench, which a release draw does not count)
     - ``row_fwd_out`` changes with the forward enable clear
   * - ``mbf_partition``
     - 18, 25
     - the fine code of element 2 in tile 0 (18) and tile 4 (25) never reset
     - reasoning only
     - the old code reaches the bus outputs only in cycles where the specification leaves them undefined; at the partition's ports the equivalence checker found a difference under inputs that break the schedule

Crossbar change after RTL freeze
================================

The crossbar was changed after RTL freeze to select each output slot's four
channels from a held set (runs T3, T10 and T11 gave the reason). The changed
specification was reviewed against the requirements alone, by a reviewer who
had no other document, working the cycle arithmetic through the frame, the
swap and reset. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - #
     - finding
     - severity
     - resolution
     - covered by
   * - C1
     - The text did not say when the active selects load, so the table could be read as loading them on the edge that takes the held copy, which would mix old selects with the new tile set.
     - minor
     - The crossbar section and the swap table state that the active selects move at the end of X_n + 8 and are copied at the end of X_n + 9.
     - ``swap``; a held set that took the moved selects fails 7 of the 9 runs
   * - C2
     - Which held select each output lane uses, and the held set's valid cycles, were not stated outright.
     - minor
     - Stated: lane i of slot j takes the held select of channel 4j + i; the held set is valid from X + 10 to X + 17 and reloads at the end of X + 17.
     - ``workload``, ``ends``
   * - C3
     - Reset values of the held set were missing, and the zero outputs before output 0 depend on them.
     - minor
     - Stated: capture registers, held set and selects reset to zero, and code 0 gives a zero sum.
     - ``resets``; four-state reset simulation (``make check-xprop``)
   * - C4
     - "Each captured bit feeds 4 terms" named the wrong register, and the register cost was overstated.
     - minor
     - Each held bit feeds 4 terms; the register count is stated (1,176 held, 448 channel registers removed, a net 728, after the decoded lane selects were added for timing).
     - synthesis cell and flop counts
   * - C5
     - Loading the active selects at the end of X_n + 9 would make the held selects unnecessary (192 registers).
     - note
     - Not taken: the sequencer's select move and the swap table stay as they were, so the change stays inside the crossbar.
     - listed as a possible saving
   * - C6
     - The west ends stay valid in the forward registers up to X + 11 and X + 12, so the held set could take them directly and the 392 west capture registers would go.
     - note
     - Not taken in this release, to keep the change to the held set; listed as a possible saving.
     - listed as a possible saving
   * - C7
     - Whether the held set uses a clock gate or a load enable, and its scan chain, were not stated.
     - note
     - Stated: the held ends load through the channel clock gate (``sg13g2_slgcp_1``, ``scan_en`` on the test enable), the held and decoded selects every cycle with the load strobe as enable; all on the top's ``clk`` chain.
     - scan shift simulation (``make check-scan``)
   * - C8
     - The history of the change sat in the specification, which gave no resulting strip width or aspect.
     - note
     - The history is in the run records and this table; the floorplan section gives the east strip and the outline.
     - floorplan target check (outline)
