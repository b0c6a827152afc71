==================================
M3: survivors of the release draws
==================================

The draws of release run R1 left four survivors at each level, and the RTL
has not changed since. Repeated at commit ``4cb10ec`` (``signoff run
signoff/NAME.toml --only mutants -j 4``), they drew the same mutants under
the same numbers:

::

  mbf_top: PASS  mutants      2 of 2 items passed, 315 s
    note: survivor 13 (all): rtl/mbf_partition.sv:182: u_part_se.u_row_forward_gate.enable inverted
    note: survivor 30 (all): rtl/mbf_crossbar.sv:77: bit 0 of a constant inverted in 'phase == WEST_ROW_PHASE', ...
    note: survivor 93 (control): rtl/mbf_sequencer.sv:190: u_sequencer.take_swap inverted as the condition
          of 'next_event_q <= trigger_index;', in the logic of u_sequencer.next_event_q
    note: survivor 101 (control): rtl/mbf_sync.sv:13: u_event_interface.u_acknowledge_sync.q is never reset
  mbf_partition: PASS  mutants      2 of 2 items passed, 56 s
    note: survivor 18 (all): rtl/mbf_partition_config.sv:181: u_config.fine is never reset
    note: survivor 25 (all): rtl/mbf_partition_config.sv:181: u_config.fine is never reset
    note: survivor 101 (control): rtl/mbf_partition.sv:197: u_capture.phase[7] stuck at 1 in
          'forward_enable && phase[COLUMN_FORWARD_PHASE]', in the logic of u_column_forward_gate.enable
    note: survivor 103 (control): rtl/mbf_partition.sv:182: u_row_forward_gate.enable stuck at 1

Each survivor was read against the specification first. Where it breaks a
behaviour that the specification requires, a new test checks that behaviour
at the ports, and three survivors fall to two tests. The other five change
nothing that the specification defines at the ports in mission mode. The
equivalence checker was asked to prove them equal to the RTL, and it gave
no proof, so they rest on the reasoning below. Each mutant is kept as a
patch of the RTL in ``tests/mutants/`` and applied to a copy in the build
folder, never to ``rtl/``.

Swap index across an event-domain reset (top 93)
================================================

The sequencer keeps the index of a swap trigger in ``next_event_q`` from
the cycle it takes the trigger to the swap boundary, at most eight cycles,
and the preload after the swap reads that event. The mutant loads the
request's index in every other cycle. That is harmless while the index
holds still, and in a normal handshake the next request starts well after
the boundary. An event-domain reset cuts the handshake short: the event side
takes a new trigger at the third ``clk_evt`` edge after the release, and with
``clk_evt`` at two ``clk`` periods that edge can come before the boundary.
The mutant then preloads the late trigger's event. The specification wants
the swap to take effect with its own index and the late trigger to be
ignored, since the fabric counts as preloading from a swap on.

The new test ``swap_event_reset`` sets ``clk_evt`` to two ``clk`` periods
itself (16 ns at the nominal ``clk``) and sends a swap trigger whose request
reaches the sequencer in a cycle with phase 6, the longest wait before a
boundary, and then in one with phase 7. It pulses ``rst_evt_n`` 3.5 ``clk``
periods after the trigger's edge, beyond the three cycles in which the
specification lets a trigger go either way, and releases it before the
second ``clk_evt`` edge after the trigger's. A second trigger at the first
edge that takes one must be ignored: STATUS must read the swap's event as
SHADOW_EVENT with TRIG_IGNORED set, and the model checks the sums after the
next swap. The test also fails if the second trigger comes after the
boundary, so that it keeps meeting its case. On the mutant:

::

  make sim-mutant MUTANT=mbf_top_93 PLUSARGS="+test=swap_event_reset +period_ns=8"
  [3992000] %Error: mbf_tb.sv:154: ... cycle 469 (3992000) ahb_hrdata: expected 000000000002010d, got 000000000003010d
  [4008000] %Error: mbf_tb.sv:870: ... STATUS after a late trigger behind a swap across an
            event-domain reset: expected 0002010d under mask ffffffff, got 0003010d
  [4472000] %Error: mbf_tb.sv:154: ... cycle 529 (4472000) ch_data lane 0: expected 00000000000000f7, got 0000000000000173
  mbf_top_93 +test=swap_event_reset +period_ns=8: caught (BENCH FAIL)

At the nominal 50 ns three ``clk_evt`` periods (150 ns) are longer than any
wait for a boundary, which is why no earlier run could see this. The top's
bench already held the twelve runs that the sign-off allows, so the test ran
first as an extra bench of ``signoff/mbf_top.toml``. It then took the place
of the handshake run with ``clk_evt`` at 16 ns in the design's own bench, at
``clk`` 25 ns and ``clk_evt`` 50 ns, the ratio limit inside the timed range
(see Bench after the record). ``tb/run.sh`` runs it with the others.

Forward registers (top 13, partition 101 and 103)
=================================================

The crossbar reads each forward register in one cycle of the period, the
columns in X + 4 and the rows in X + 5 of the west partitions, which are X
and X + 1 of the east ones. The east partition loads the columns at the end
of its X - 1 and the rows at the end of its X. The row sum at a west
partition's east edge in cycle X + k is built from the tile registers of
tile columns 0 to 3 in cycles X + k - 4 to X + k - 1. By the tile register
schedule of the specification each of them holds its sample of period n in
those cycles for k = 3 as well as for k = 4, and the RTL moves the routes
and breaks at the end of X - 2, so the sum at the east edge is the same in X
+ 3 and X + 4. A row register that loads in every cycle but X (top 13, the
SE instance alone) or in every cycle (partition 103) therefore holds the
right sum when the crossbar reads it. A column register that loads in every
cycle (partition 101) holds at the end of X - 1 what the RTL loads there.
The forward enable is clear only between a fabric reset and the first swap,
while every route is 0 and every sum is zero. None of the three changes the
top's ports.

At the partition's own ports they do. The specification says that the
forward registers load once per period, hold for eight cycles and load only
while the forward-enable bit is set. The partition's bench is the top's
testbench, which sees only the top's ports, so a partition
testbench was added (``tb/mbf_partition_tb.sv``, run by ``make sim-partition``) as an
extra bench of ``signoff/mbf_partition.toml``. It gives ``sync`` in cycle
8n + 1, so X_n = 8n + 14 as in the west partitions, new random ``row_in``
and ``col_fwd_in`` in every cycle, and a control word with the forward enable
set from period 6 and clear from period 15. In every cycle each forward
output must hold the input of its last load, and before the first load
whatever it showed first, since the specification gives no reset value. On
the RTL it checks 18 loads over 191 cycles. Mutant 101 fails in cycle 63,
the cycle after X_6 = 62 where it loads a second time, and 103 as soon as
``row_in`` changes:

::

  make sim-mutant MUTANT=mbf_partition_101 BENCH=mbf_partition_tb PLUSARGS="+test=forward +period_ns=8"
  [536000] %Error: mbf_partition_tb.sv:117: ... cycle 63: col_fwd_out 92baac825bdcd28f24361a6a0f24,
           expected f0f74e18bc3ed287b248319712e8
  make sim-mutant MUTANT=mbf_partition_103 BENCH=mbf_partition_tb PLUSARGS="+test=forward +period_ns=8"
  [48000] %Error: mbf_partition_tb.sv:112: ... cycle 2: row_fwd_out d1273913bdeb245ebdae3,
          expected 000000000000000000000

Mutant 13 belongs to the top's draw, which runs only the top's testbench,
and stays a survivor there.

Crossbar strobe and acknowledge synchronizer (top 30 and 101)
=============================================================

Mutant 30 captures the west rows in X + 6 instead of X + 5. The forward
registers load at the end of X + 4 and hold until the end of X + 12, and
the held set copies the captured ends at the end of X + 9, so the held set
takes the same rows. A fabric reset clears the forward registers and the
crossbar at once. Mutant 101 was read in run M2: its register loads the
cleared first stage at the first ``clk_evt`` edge of the reset, while
everything that reads it is still in reset, which holds while
``scan_mode`` is 0.

Fine codes without reset (partition 18 and 25)
==============================================

Each mutant leaves the fine code of one element of the active set without
its reset (element 2 of tile 0 for 18 and of tile 4 for 25, as the draw's
netlist shows). After a fabric reset that code keeps what it held, from
power-up or from the traffic before, instead of 0. Every route is 0 from the
reset to the first swap, and a swap moves the fine codes at the end of X_n -
8, six cycles ahead of the routes. The tile registers of slots 6 and 7 take
their samples of period n only at the end of X_n - 1 and X_n, after the
routes have moved, so a stage can add a sample of period n - 1, interpolated
with the old code, for a cycle. That sum leaves the bus only in cycles where
the specification leaves the bus outputs undefined, and the sums of their
valid cycles are all made of period-n samples. No test from the
specification can see the old code at either level. At the partition's ports
the two designs do differ: the draw's own proof found a difference in frame
16, and the equivalence checker one at ``col_part_out[1]`` after 58 cycles
(18) and at ``col_part_out[0]`` after 40 (25), from inputs that pulse
``sync`` and ``cfg_swap`` against the schedule.

Equivalence attempts
====================

``make equiv-mutant LEVEL=NAME MUTANT=N`` applies the mutant's patch to a
copy of the RTL, synthesizes the copy flat and asks the equivalence checker
whether it equals the RTL from a reset on, with ``scan_mode`` and
``scan_en`` held at 0 and the registers free to pair as they may.
``AT=mbf_top`` compares a partition mutant at the top's ports, and
``BOX=mbf_partition`` keeps the partitions as black boxes, which suits a
mutant outside them. The jobs ran on the RTL of commit ``92ea1ad`` with the
scripts of commit ``90abfc1``. Only exit 0 is a proof, and no job of a
survivor gave one. A patch that changes only a comment proves in seconds at
both levels, so the flow itself works. The checker's log lines are in
``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - mutant
     - compared at
     - result
   * - top 101
     - ``mbf_top``, partitions as black boxes
     - no answer (exit 2)
   * - top 30
     - ``mbf_top``, flat
     - no answer (exit 2)
   * - top 13
     - ``mbf_top``, flat
     - no answer (exit 2)
   * - partition 18
     - ``mbf_partition``
     - not equivalent (exit 1), ``col_part_out[1]`` after 58 cycles
   * - partition 25
     - ``mbf_partition``
     - not equivalent (exit 1), ``col_part_out[0]`` after 40 cycles
   * - partition 18
     - ``mbf_top``, flat
     - no answer (exit 2)
   * - none (a comment changed)
     - ``mbf_partition``; ``mbf_top``, flat
     - equivalent (exit 0) in 3 s and 13 s

The checker pairs registers by name and by behaviour. Every one of these
mutants makes some register differ from its partner in some cycles (a strobe
a cycle late, a forward register loaded early, a register that loads through
a reset), and the ports agree only through the schedule, which needs an
invariant over the phase counters that the checker did not find. A longer
budget did not help: the job of top 101 ended after 157 s with a budget of
1,800 s, and the flat jobs of the top ran out of their 900 s.

Results
=======

Both draws were repeated with the new tests at commit ``92ea1ad``
(``signoff run signoff/NAME.toml --only bench,mutants -j 4``), and drew the
same mutants again:

::

  mbf_partition: PASS  bench        12 of 12 items passed, 45 s
                 PASS  mutants      2 of 2 items passed, 85 s
    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: survivor 18 (all): rtl/mbf_partition_config.sv:181: u_config.fine is never reset
    note: survivor 25 (all): rtl/mbf_partition_config.sv:181: u_config.fine is never reset
    note: control: 90.0% by the design's own bench alone, which is what binds at a release
  mbf_top:       PASS  bench        16 of 16 items passed, 24 s
                 PASS  mutants      2 of 2 items passed, 353 s
    note: survivor 13 (all): rtl/mbf_partition.sv:182: u_part_se.u_row_forward_gate.enable inverted
    note: survivor 30 (all): rtl/mbf_crossbar.sv:77: bit 0 of a constant inverted in 'phase == WEST_ROW_PHASE', ...
    note: control: 90.0% by the design's own bench alone, which is what binds at a release
    note: survivor 101 (control): rtl/mbf_sync.sv:13: u_event_interface.u_acknowledge_sync.q is never reset

  93,control,caught,mbf_tb.test=swap_event_reset,rtl/mbf_sequencer.sv:190: ...
  101,control,caught,mbf_partition_tb.test=forward,rtl/mbf_partition.sv:197: ...
  103,control,caught,mbf_partition_tb.test=forward,rtl/mbf_partition.sv:182: ...

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - ``mbf_top`` before (``4cb10ec``)
     - 28 / 30
     - 18 / 20
   * - ``mbf_top`` after (``92ea1ad``)
     - 28 / 30
     - 19 / 20
   * - ``mbf_partition`` before (``4cb10ec``)
     - 28 / 30
     - 18 / 20
   * - ``mbf_partition`` after (``92ea1ad``)
     - 28 / 30
     - 20 / 20

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after (run M3)
   * - top 13, SE row forward gate enable inverted
     - survived
     - survives, reasoning only
   * - top 30, west-row strobe a cycle late
     - survived
     - survives, reasoning only
   * - top 93, ``take_swap`` inverted at ``next_event_q``
     - survived
     - caught by ``swap_event_reset``
   * - top 101, acknowledge synchronizer output without reset
     - survived
     - survives, reasoning only (run M2)
   * - partition 18 and 25, one fine code never reset
     - survived
     - survive, reasoning only
   * - partition 101, column forward register loads every cycle
     - survived
     - caught by ``forward`` (partition testbench)
   * - partition 103, row forward gate enable stuck at 1
     - survived
     - caught by ``forward`` (partition testbench)

Open
====

- Extra benches count in the draws but not at a release, where only the
  design's own bench binds. The partition's own bench is the top's
  testbench, so a release draw still finds 101 and 103 in the partition,
  18 of 20 in control there. The top's 93 is caught by its own bench since
  the move below.
- Five survivors rest on reasoning alone: top 13, 30 and 101, partition 18
  and 25. Partition 18 and 25 were compared at the top only for 18.
- Neither new test has run on a netlist, since ``--only bench,mutants``
  runs no gate-level simulation.
- The partition testbench has no model and checks only the forward
  registers. Their reset value is not specified, and it checks none.
- ``swap_event_reset`` runs only at the clock-ratio limit.

Bench after the record
======================

The top's bench holds twelve runs. The handshake run with ``clk`` 8 ns and
``clk_evt`` 16 ns left it, since the specification now times ``clk_evt`` at
50 ns or slower only, and ``swap_event_reset`` took its place with
``+period_ns=25``, which makes ``clk_evt`` 50 ns. Mutant 93 falls there too:

::

  make sim-mutant MUTANT=mbf_top_93 PLUSARGS="+test=swap_event_reset +period_ns=25"
  [11900000] %Error: mbf_tb.sv:870: ... STATUS after a late trigger behind a swap across an
             event-domain reset: expected 0002010d under mask ffffffff, got 0003010d
  mbf_top_93 +test=swap_event_reset +period_ns=25: caught (BENCH FAIL)

The top's source checks with this bench (``signoff run signoff/mbf_top.toml
--only lock,design,bench,coverage,mutants -j 6``, commit ``a687dbd`` with
the bench change) drew the same mutants and no longer name a gap between the
draw and the design's own bench:

::

  PASS  bench        16 of 16 items passed, 22 s
  PASS  mutants      2 of 2 items passed, 241 s
    note: survivor 13 (all): rtl/mbf_partition.sv:182: u_part_se.u_row_forward_gate.enable inverted
    note: survivor 30 (all): rtl/mbf_crossbar.sv:77: bit 0 of a constant inverted in 'phase == WEST_ROW_PHASE', ...
    note: survivor 101 (control): rtl/mbf_sync.sv:13: u_event_interface.u_acknowledge_sync.q is never reset

The handshake run at 16 ns stays in ``make sim-boundary``. Mutant 110 of run
M2 is caught by the handshake run at ``clk`` 25 ns, which stays in the bench.
