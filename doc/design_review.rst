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

Memory test (release 1.2)
=========================

The memory test's specification (release 1.2) was reviewed against the
requirements and against release 1.1's specification, in one round, by
working cases through it cycle by cycle: a start and the transfers next to
it, resets from cycle S to the last operation and of a single edge, the
enable window at start, end, reset, capture and power-up, triggers and
preloads across a test, every fault class through the algorithm, and the
register examples. The element table, the schedule, the window at both ends,
the worked register values and the fault table's March C- claims were
recomputed and hold. The findings below are changes that the specification
still needs before the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A controller that never compares the reads of element 3, or that skips any read after the first, passes a test of good memories. Its fail-path check also reports the single FAIL bit and ELEMENT = 1, ADDRESS = 0 exactly as a good controller does, because the inverted bit fails the first read and every later failure leaves the sticky bit and the first-failure record as they are. A FAIL bit stuck at 0 shows only in the one memory that a check names, and the bench makes five checks for 20 memories. The requirements ask that the fail-path check catch a controller whose fail bit, compare or March read is broken.
     - high
     - Add MBIST_COUNT (0x2014, bits 11:0, read only, cleared by START and ``rst_n``), the number of failing reads of the memory in MBIST_FAILURE.MACRO, which the top counts from the partitions' per-read ``bist_miss`` pulses. The test makes 14 reads of every word, so a check on good memories must read 3,584. INJECT_MACRO = 31 inverts bit INJECT_BIT in all 20 memories, and a check on good memories must then report MBIST_RESULT = 0x000F_FFFF, MBIST_FAILURE with MACRO = 0, ELEMENT = 1, ADDRESS = 0 and BIT = INJECT_BIT, and MBIST_COUNT = 3,584. Codes 20 to 30 still name no memory, and the unmapped range starts at 0x2018.
     - ``+test=bist`` (checks of one bank in each partition and of an event bank, each with MBIST_COUNT = 3,584, and one of all 20 memories, which also orders five controllers that fail in the same cycle); the mutant draws
   * - B2
     - A trigger swaps event 3 in shortly before START, so the preload of event 4 that follows has read words 0 to 9 at t0. It waits through the test, reads words 10 to 31 as the test left them (zero), and SHADOW_FULL reads 1 with SHADOW_EVENT = 4. After software has reloaded the map and cleared MAP_LOST, the next trigger swaps in an event 4 whose tiles 2 to 7 of NE, all tiles of SW and SE and crossbar selects 10 to 31 are zero. No register shows it, and the rule that the cable controller sends no trigger after START does not prevent it, since the trigger came before.
     - medium
     - In cycle t0 any preload is abandoned and the shadow set is emptied, a full one included. PRELOAD_BUSY and SHADOW_FULL read 0 from t0 + 1 and ``evt_ready`` falls, so the first trigger after t0 preloads its event without a swap, as after a fabric reset. A swap decided before t0 still takes place, and the preload that would follow it is abandoned. The interface's row for the shadow set and a preload when a test starts gives this outcome.
     - ``+test=bist`` (a swap one period before START, the map reloaded, then a trigger that must preload without a swap and outputs that match the model)
   * - B3
     - Bit 61 of delay bank 2 of SW (memory 10) is stuck at 1, or a fail-path check sets INJECT_BIT = 61 on that bank. The specification says that the partitions compare from the delay line's read-data registers and that bits 63:60 are tested like the others. Release 1.1's specification writes zeros into bits 63:60, and its read-data registers hold bits 59:0 only (``mbf_delay_line``), so that compare has no bit 61. Neither Memory test nor Coarse delay says that the registers grow.
     - medium
     - State in Coarse delay and in Memory test that the partition's controller compares all 64 bits: bits 59:0 from the delay bank's read-data register and bits 63:60 from four registers of its own beside each bank, loaded in the same cycle while a test runs (16 registers in the partition).
     - fault bench (stuck-at 0 and 1 on bits 60 to 63 of a delay bank); ``+test=bist`` (a check with INJECT_BIT = 61 on a delay bank)
   * - B4
     - Software sets INJECT with a byte write to 0x2005, and its master drives the byte on every lane (``ahb_hwdata`` = 0x0101_0101). The interface says only that narrower writes to the test registers are not supported. A slave that ignores ``ahb_hsize`` there takes START from bit 0 and starts a test in mid-acquisition, which erases the event map. In release 1.1, writes of 8 and 16 bits change only their byte lanes, and STATUS clears TRIG_IGNORED only when lane 0 is written.
     - medium
     - Replace the sentence with this rule. Writes of 8 and 16 bits to the test registers change only their byte lanes, as elsewhere in the address map. START is taken and MAP_LOST is cleared only by a write that includes lane 0 (bits 7:0). INJECT, INJECT_MACRO and INJECT_BIT change only when lanes 1, 2 and 3 are written.
     - ``+test=bist`` (byte and halfword writes to 0x2005 to 0x2007 with ones on every lane start no test, and a byte write of 0x01 to 0x2004 starts one)
   * - B5
     - The Floorplan section gives the partition as 1197.60 x 907.20 um at 62% and also says that the outline follows the 62% rule with the test logic in the scan netlist. Any test logic raises the utilization of that outline above 62%, so the floorplan check has two targets. The top's section keeps release 1.1's die, strips and channels and does not place the event banks' controller, whose compare registers load the banks' ``A_DOUT`` nets. Those nets were at the 64 fF limit in release 1.1 (68.26 fF in run T7 and 64.08 fF in run T12 before repair). The Scan section still gives, as the reason for the partition's 5.0 ns ``scan_en`` constraint, that its layout stays as released, which no longer holds once the partition is laid out again.
     - medium
     - Mark the figures as release 1.1's and give the derivation for release 1.2. The partition's core is the scan netlist's cell area over 0.62 plus the four banks with their 10 um halos, at 4:3, with the core insets added and within the area goal of 1.13 mm2. The top's width is the west strip, two partitions, the channel and the east strip, and its height two partitions, the channel and the margins, about 3:2 and within 7 mm2, with every release 1.1 port on the same edge in the same order and channels of at most 30 um. State that each controller is placed beside its banks and that the top's compare registers sit at the event banks' ``A_DOUT`` pins. Give the new partition layout's ``scan_en`` constraint and its reason. The Size and Spare cells sections mark their counts as release 1.1's as well.
     - floorplan target check (outline, utilization, pin order); sign-off electrical check of the top (``A_DOUT`` loads)
   * - B6
     - A reset that is low at a single ``clk`` edge aborts a test, and the master reads the event map in cycle 0. The Resets section now gives two outcomes for it. Release 1.1's sentence takes a transfer in the first cycle after the release normally, and the new paragraph returns 0 because the mission's enables are still off. It also requires the reset controller to hold ``rst_n`` low for two edges, which release 1.1's port rule does not have and neither the interface's port table nor its reset table carries. The single-edge case keeps the enable window, since the enables stay off through cycle 0, so the requirement is not needed.
     - minor
     - Drop the sentence that the reset controller must hold ``rst_n`` low for two edges. Add to the 1.1 sentence in Resets, and to the interface's row for ``rst_n`` during a test, that after a reset low at one ``clk`` edge which aborts a test, a read whose bank cycle is cycle 0 returns 0 (the contents are undefined in any case) and a write whose address phase is in cycle 0 is made.
     - ``+test=bist`` (``rst_n`` low at one edge during a test, then a read and a write in cycle 0)
   * - B7
     - Every gate-level run of the sign-off bench starts from random registers and holds ``rst_n`` high for 200 ns before the first reset. The controllers can then make operations and move ``A_BIST_EN`` in any cycle, and the three enable registers have no reset. The specification says that the rule is asserted at every macro so that every simulation checks it, and that it is met from the edge after an assertion of ``rst_n``, but not that nothing holds before the first assertion.
     - minor
     - State that the rule holds from the third ``clk`` edge after the first assertion of ``rst_n``, and that the assertion checks it from that edge on, because the registers hold power-up values before it and the memories' contents are undefined.
     - the RTL assertion in every bench run; specification only
   * - B8
     - The master writes event bank 1 with its data phase in S + 1 and reads bank 1 with its address phase in S + 1. The read is held behind the write and reaches the bank in t0. The interface's Memory test table returns 0 for a read whose bank cycle is owned, but the interface does not define a bank cycle, and by its address phase the read returns the word.
     - minor
     - Define it in the interface's Collisions. A read's bank cycle is its address phase, or the cycle after it when the read is held behind a write to the same bank, and a write's bank cycle is its data phase. This read then returns 0 with two wait states.
     - ``+test=bist`` (event-map reads and writes with data phases from S to t0 + 1 and from t0 + 7,686 to t0 + 7,689)
   * - B9
     - The interface's row for the channel outputs says that outputs whose reads all come after t0 + 7,687 match the model with every earlier sample taken as zero. That holds only if the test left the delay banks at zero, which a test that finds a failure does not. Mission behaviour gives the reason but not the condition.
     - minor
     - Begin the rule in both documents with "After a test that passed, or a fail-path check on good memories," and add that after a test that found a failure such an output is undefined until its reads return samples written after t0 + 7,687.
     - specification only
   * - B10
     - The partition's ``bist_`` outputs cannot be checked from the interface, which gives them no cycle. It says that the four partitions and the top's controller report with the same latency, but not the latency, nor when ``bist_done`` rises after ``bist_start``. A partition whose ``bist_fail`` follows a failing read one cycle later than the top's controller would record an event bank ahead of a delay bank that failed in the same read, and no planned run makes two memories fail at once.
     - minor
     - Give the partition's cycles from the cycle B in which ``bist_start`` is high at its pin, as the RTL has them. The banks are owned from B + 1 to B + 7,688, ``A_BIST_EN`` is high from B + 3 to B + 7,685, and ``bist_done`` rises in cycle B + 7,689. The partitions keep no results: a failing read made in cycle R leaves on ``bist_miss`` and ``bist_miss_bit`` in R + 3, the top's controller reports its event banks in the same cycle, and the top's registers, which keep the FAIL bits, first failure and count of all 20 memories, show the first failure from R + 5 and count each later failing read of that memory from R + 4. (The results moved to the top so that the partition's outline stays within its 1.13 mm2 goal.)
     - ``+test=bist`` (the check of all 20 memories of B1); partition testbench

Power recovery (release 1.3)
============================

The RTL of release 1.3 (commit ``2a22028``) was reviewed before it landed,
against the specification's schedule, the memory test, the scan design and
the sign-off mutant draws, by a reader who had not written it. The review ran
release 1.3 and release 1.2 side by side in one bench for 4 x 200,000 cycles
(13 memory tests, 13 to 26 resets of ``rst_n`` a run at random points, event
resets and about 540 swaps a run) and found them equal at every top-level
port, X bits included. A copy with the column join one cycle late failed at
once. It found no functional fault. The findings concern what the sign-off
bench cannot see, the layout and the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20

   * - #
     - failing case
     - fix
     - covered by
   * - R1
     - A row, column or join gate held open (enable stuck at 1, or ``scan_en`` stuck at 1 on its test enable), or a row gate with its enable inverted, passes all twelve runs of the sign-off bench. Each changes ``row_out``, ``col_part_out`` or ``col_end`` only outside their valid cycles, which the top never samples. The inverted row gate loads tile column c at the end of X + c - 1, when every tile register already holds sample n.
     - Switch cells states that the bus outputs change only at the ends of X + 3, X + 1 and X + 2 and hold for eight cycles. The clock-gate testbench checks it. Survivors of the release draws are listed with this reasoning.
     - ``make sim-gates`` (3,981 changes over 800 cycles); ``make sim-gates-selftest`` fails on the row, column and join gates held open
   * - R2
     - Gates inside the partition held open change no partition port. A row gate of tile columns 0 to 2 or a column gate of tile row 0 changes only inner stages, and a capture gate held open makes its register follow ``fe_data`` while the bank still writes only in its write cycles.
     - The clock-gate testbench checks the inner stages and the capture registers by name.
     - ``make sim-gates-selftest`` fails on the capture gate held open
   * - R3
     - A read-data gate held open (``read_load`` or ``owned`` stuck at 1) is equivalent in every data signal. The SRAM model changes ``A_DOUT`` only after a read, so the register holds the same word between reads either way, and only its clock pulses differ.
     - Release 1.3 keeps the gate for its measured saving (0.70 mW in the NE partition, run T14). The testbench counts the read-data clock pulses and allows them only after a read outside a test.
     - ``make sim-gates-selftest`` fails on the read-data gate held open
   * - R4
     - The first 1.3 partition layouts missed setup at the slow corner in the flow's own timing (``row_out`` and ``col_part_out`` by 0.02 ns), where the new tile gates clock those registers.
     - Sign-off's timing of the same layout gave +0.116 ns there (run T14), and the release is judged by sign-off with a floor of +0.05 ns.
     - sign-off's slack check (run R4)
   * - R5
     - The records of the kept survivors 13 and 16 of the top's earlier draws relied on the west row sum being equal in X + 3 and X + 4. In release 1.3 ``row_out`` still holds period n - 1 in X + 3, and the top bench now catches the patch of survivor 13 (1,256 errors in ``workload``).
     - Run R4 records that both are now caught by the sign-off bench.
     - ``make sim-mutant MUTANT=mbf_top_13`` (fails on release 1.3)
   * - R6
     - The specification's Capture and Switch cells still said that the capture register and the stages load in every cycle, and Floorplan sized the partition by utilization, while the layout holds release 1.2's outline at 64.0%. The interface description, an SDC comment and an RTL comment said the same of the capture and read-data registers.
     - Capture, Coarse delay, Switch cells, Column join, Floorplan and the new Power section, the interface description, the SDC and the RTL comments follow release 1.3.
     - read through
   * - R7
     - The change recorded no power figure, and the partition's power moved from the NW instance to NE.
     - Both releases are measured on both instances and both workloads (runs W1 and R4).
     - runs W1, T14 and R4

Metal-only change (release 1.5)
===============================

The plan for release 1.5's change, STATUS bit 4 made on the top's spare
cells, was read against the requirements and release 1.4's interface, ECO
and spares documents, the sequencer and AHB-Lite slave RTL, the ECO, spares
and scan scripts, and sign-off's rules for frozen layouts and equivalence.
The flag's cycle behaviour held: set from ``swap_now`` it changes on the same
edge as ACTIVE_EVENT, a set wins over a clear, and every net it needs exists
after synthesis. Each finding below changed the plan and the work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20

   * - #
     - failing case
     - fix
     - covered by
   * - E1
     - The fill stage after a change runs the spares check, which faulted every spare gate without ``dont_touch`` and every tie cell with fewer than two loads. Taking a spare, and its group's only tie-high on the flip-flop's ``RESET_B``, would have stopped the stage before any DEF or GDS.
     - A spare with no input left on a tie net counts as taken, and a tie cell may tie nothing once its group has a taken spare. The change stage sets ``dont_touch`` back on the gates it took. The main build still rebuilds release 1.4 to the byte.
     - ``make eco-mbf_top`` (8 spares taken in groups 5 and 3); both DEFs of the main build equal R5's; ``make eco-selftest`` fails on a taken gate without ``dont_touch``
   * - E2
     - ``make eco-rtl`` stopped on a patch outside ``rtl/``, and the ECO's design descriptions named the frozen bench and model, so the ECO would have run the frozen bench, whose full-mask STATUS checks fail on the changed top (0x0011_090D after the swap to event 9).
     - ``eco-rtl`` copies ``tb/`` and ``model/`` too, takes patches there and names the copies. The bench's STATUS checks keep their full masks with the new values.
     - the ECO configuration's bench, coverage, mutant and gate-level runs (run R6); ``make eco-selftest`` fails on a patch outside the three folders
   * - E3
     - "The nearest chain" could have been chain 5 (``clk_evt``), whose link into a ``clk`` flop misses hold by about 1 ns at the fast corner in a path that no mode times. The scan check read the main build's placement and exempted every spare, so neither that nor a chain left open (the successor's scan input not moved) would have been seen.
     - The flag joins chain 4 between ``hrdata_q[17]`` and ``ignored_q``, both on ``clk``, with ``ignored_q``'s scan input moved to the flag's output, on ``ignored_q``'s ungated leaf of ``clk``. The scan netlist and shift simulation read the changed database, and a spare is exempt only while its clock is tied.
     - ``make check-scan-eco``: 3,124 flops on chain 4, and a copy with the chain left open fails (marker after 3,123 shifts)
   * - E4
     - ORed in at the D pin of ``hrdata_q[4]`` as ``D_old | SWAPPED & status_read_q``, the netlist gives 1 where the patched RTL gives 0 in the state ``hreadyout_q`` = 1, ``status_read_q`` = 1, which scan capture can load, so equivalence and the RTL check would fail.
     - The read term is gated by ``hreadyout_q``: ``t = NOR2(NAND2(SWAPPED, status_read_q), hreadyout_q)`` and D = ``INV(NOR2(t, D_old))``. The change takes two groups. ``hreadyout_q`` is taken at the inverter after its flop, which holds the complement because the register resets to 1; taken at the flop, equivalence failed at ``hrdata_q[4]``.
     - sign-off's equiv and rtl checks on the ECO (run R6)
   * - E5
     - The metal-only keep list keeps ``clock_tree``, which compares the tree's sinks. The taken flip-flop's clock moves from a tie net to a leaf of ``clk``, so the check would fail, and dropping ``clock_tree`` would leave the tree unchecked.
     - ``clock_tree`` stays in the keep list with ``spare_5_flop_0`` under ``except``, with its reason.
     - the ECO's frozen check (run R6)

Speed grade: 143 MHz (release 2.0)
==================================

The plan for the 143 MHz grade was read against the requirements, the
grade's limits, release 1.5's specification, RTL, constraints, sign-off
configurations and ECO patches, runs R5, R6, F4, T10, H1 and C1, and the
macro's Liberty. The locked testbench equals release 1.5's with its three
patches applied. Each finding changed the plan and the work, except S3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - The AHB-Lite address and write-data phase reaches the event banks unregistered (``ahb_hwdata[4]`` to bank 2's ``A_DIN[4]``, +0.262 ns in run R5 at 8.0 ns with a 4.0 ns input delay). With 3.5 ns at 7.0 ns it keeps 0.5 ns less, and registering the read data would not reach it.
     - The class is timed on its own in flat timing. No register was needed: the trial layout met it at +0.247 ns, and the banks' clock was kept where it is, so the read-data registers were clocked later instead of the banks earlier.
     - the trial's path table (run G1); flat timing of the release (run R7)
   * - S2
     - The locked testbench places its trigger edges on a 1,600 ns alignment, which is 200 ``clk`` cycles at 8.0 ns but 228.57 at 7.0 ns, and its 200 ns power-up is not a whole number of cycles either. At 7.0 ns the edge-placed handshake cases are no longer guaranteed, though the testbench still passes.
     - A handshake test of the project's own places a second trigger one ``clk_evt`` edge before, at and after the return of ``evt_ready``, from the clock periods, at 7.0 and 8.0 ns. The resets sweep starts at 7.0 ns, and its record says which resets keep their handshake state there.
     - ``make sim-grade-handshake`` and its bad inputs (``make sim-grade-handshake-selftest``); ``make sim-sweep`` and run G2
   * - S3
     - A lock of ``tb/`` with one pending row ``*`` lets any testbench failure be listed, which reads as a weakening.
     - Not changed. A listed item leaves its configuration SIGNOFF OPEN, never PASS, and the testbench files cannot change.
     - the grade's sign-off verdicts (run R7)
   * - S4
     - A register on the sample path would spend the spare latency cycles and change the 125 MHz product's latency against releases 1.0 to 1.5, which the console aligns 12 dies on.
     - No register is added on the sample path. The one RTL change is in the memory test's compare, and it keeps every cycle figure.
     - ``bench_latency_cycles`` and the testbench's per-slot latency check at both grades (run R7); run E3
   * - S5
     - The west row end's budget was derived from the adder allowance instead of the partition's SDC term (1.55 ns at ``row_in``), and the plan quoted old figures.
     - Every partition budget is derived in its SDC from the period and fixed terms, with both values written beside it.
     - the trial's path table by class (run G1)
