=================
Integration notes
=================

``mbf_top`` is a hard block for the chip's top level. It holds the four
partitions (``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``, one
hardened ``mbf_partition`` placed four times), the four event banks and the
top's own logic. These notes describe release 2.0, and say what the chip must
give the block and what it gets back. Release 2.0 keeps release 1.4's outline,
ports and function, adds the 143 MHz speed grade (see Speed grades) and holds
release 1.5's STATUS bit in its RTL (see Swap status). Port behaviour is in the
Tapaculo-MBF interface. The outline and the power and drop figures come from
release 1.4 (run R5, commit ``9f84ddd``). The other figures come from release
1.0 (run R1, commit ``e87ac9e``), whose layout release 1.1 kept, unless
another run is named. Later releases, release 2.0 among them, were laid out
again, so the measured figures stand as those runs' at 8.0 ns and were not
measured again here.

Outline
=======

Every figure that follows from the floorplan is in this table. Release 1.4
changes only the outline of release 1.3: the die is 100.80 um taller, each
partition, port and bank keeps its place about the centre channel, and the
front-end ports stay straight over the partitions' pins.

.. list-table:: Outline of release 1.4
   :header-rows: 1

   * - item
     - value
   * - die
     - 3042.24 x 2007.18 um (6.106 mm2, 1.516:1), origin at the south-west corner
   * - core
     - inset 3.84 um (west and east) and 3.78 um (north and south)
   * - partitions (lower-left corner, orientation)
     - NW (330.24, 1018.50) R0, NE (1581.12, 1018.50) R0, SW (330.24, 70.14)
       MX, SE (1581.12, 70.14) MX; each 1221.12 x 918.54 um
   * - strips and channels
     - west strip 330 um (event banks, AHB-Lite slave, event interface,
       sequencer, the event banks' test logic and the test registers), east
       strip 240 um (crossbar, output stage, run X1), channels between the
       partitions 29.76 um and 29.82 um
   * - margins
     - 70.14 um at the north and south edges; the two rows next to the
       partitions hold the front-end port buffers, the rest of each margin
       holds only the grid's rails and straps (placement blockages below
       52.92 um and above 1954.26 um)
   * - event banks
     - ``u_event_map.u_bank_0`` to ``u_bank_3``, upright in two columns of the
       west strip, banks 1 and 3 from y = 56.70 um and banks 0 and 2 from
       y = 1168.02 um (784.48 um tall)
   * - VDD straps (TopMetal2)
     - 49 across the die, centred at y = 54 + 40k um (k = 0 to 48), 4.0 um
       wide
   * - VSS straps (TopMetal2)
     - 50 across the die, centred at y = 34 + 40k um (k = 0 to 49), 4.0 um
       wide

.. list-table:: Pin places against release 1.3
   :header-rows: 1

   * - pins
     - move
   * - ``fe_nw_*``, ``fe_ne_*`` (north edge)
     - 100.80 um north with the edge, x unchanged
   * - ``fe_sw_*``, ``fe_se_*`` (south edge)
     - none
   * - west and east edges
     - 49.98 to 50.82 um north, with the die's half height (each snapped to
       the 0.42 um tracks), in the same order
   * - supply straps
     - new places and count, as above

Placing the block
=================

The block is timed, checked and streamed in R0 only. Its LEF abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline, so
the chip routes nothing across it. The block sets no halo of its own beyond
the outline; the chip's wires reach the pins at the edges on the pins'
layers.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - Metal4
     - ``fe_nw_*``, ``fe_ne_*``, straight over the partitions' own pins
   * - south
     - Metal4
     - ``fe_sw_*``, ``fe_se_*``, straight over the partitions' own pins
   * - west
     - Metal3
     - ``clk``, ``clk_evt``, ``rst_n``, ``rst_evt_n``, ``ahb_*``, ``evt_*``,
       ``scan_*``, on a 0.84 um pitch centred on the die's half height
   * - east
     - Metal3
     - ``ch_data``, ``ch_frame``, spread evenly from 60 um inside the
       partitions' outer edges

The supply pins are the TopMetal2 straps of the outline table. Each runs the
full width of the die, from the west edge to the east edge. The chip's grid
must join every strap, at both edges or along its length, so that each
strap is fed as the drop analysis assumed it.

Power and drop
==============

The block's limits take the whole drop budget of 3% on each rail: 2% inside
a partition, from its TopMetal1 pins, and 1% at the top, from the TopMetal2
straps. Both are measured with ideal supplies at those pins.

.. list-table:: Power at the typical corner and static drop (R5, at 8.0 ns)
   :header-rows: 1

   * - workload
     - partition
     - top
     - drop, partition (VDD, VSS)
     - drop, top (VDD, VSS)
   * - mission
     - 25.74 mW
     - 115.77 mW
     - 0.085%, 0.083%
     - 0.050%, 0.041%
   * - memory test
     - 41.80 mW
     - 209.03 mW
     - 0.085%, 0.083%
     - 0.053%, 0.060%

The top's figure counts each partition as the east instance, whose run the
partition's configuration takes; with the two west partitions at their own
25.04 mW the block draws 114.37 mW in the mission. The memory test accesses
all 20 SRAMs in every cycle for 61.9 us, so the block draws 209.03 mW while it
runs, 1.8 times the mission workload's, 195.3 mW of it in the SRAMs and
partitions. None of the 3% is set aside for the chip's grid and bumps by the
block's limits. The block uses 0.145% at worst (the memory test's VSS, 0.085%
in a partition and 0.060% at the top), so most of the budget can be given to
the chip without a change to the layout; the limits would then be tightened to
match.

Speed grades
============

The same die is used at two speed grades, which differ only in the period of
``clk``:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - element sample rate
     - span of the coarse delay
     - sign-off configurations
   * - 125 MHz
     - 8.0 ns
     - 15.6 MHz
     - 8.2 us
     - ``signoff/mbf_top.toml``, ``signoff/mbf_partition.toml``
   * - 143 MHz
     - 7.0 ns (142.9 MHz)
     - 17.9 MHz
     - 7.2 us
     - ``signoff/mbf_top.grade_143.toml``, ``signoff/mbf_partition.grade_143.toml``

The grade follows the probe. Every element is sampled once in 8 cycles of
``clk``, and the probe's centre frequency sets the sample rate it needs. A
probe that 15.6 MHz serves takes the 125 MHz grade. A probe with a higher
centre frequency takes the 143 MHz grade, whose 128-period delay line spans
7.2 us, so the largest delay that its events program must fit in that span.

One layout serves both grades, and their hand-offs differ only in constraints
and reports. The layout is built for 7.0 ns in release 1.4's outline and signed off at 7.0 ns against the grade's limits
and at 8.0 ns against the specification's. Nothing in the RTL selects the
grade, and no register or pin tells it. The chip picks the grade by the
period it gives ``clk``, the port budgets it meets (see Port budgets) and the
constraints with which it times the block. The files of the two grades differ
as follows:

.. list-table::
   :header-rows: 1

   * - files
     - 125 MHz grade
     - 143 MHz grade
   * - GDS, abstract, netlists, parasitics, Liberty views
     - the same files
     - the same files
   * - the top's constraints
     - ``constraints/mbf_top.func.sdc`` and ``mbf_top.mission.sdc``, ``mbf_top.shift.sdc``
     - ``constraints/mbf_top.grade_143.func.sdc`` and ``mbf_top.mission.sdc``, ``mbf_top.grade_143.shift.sdc``
   * - the partition's constraints
     - ``constraints/mbf_partition.func.sdc`` and ``mbf_partition.mission.sdc``, ``mbf_partition.shift.sdc``
     - ``constraints/mbf_partition.grade_143.func.sdc`` and ``mbf_partition.mission.sdc``, ``mbf_partition.grade_143.shift.sdc``
   * - sign-off configurations and limits
     - ``signoff/mbf_top.toml``, ``signoff/mbf_partition.toml``
     - ``signoff/mbf_top.grade_143.toml``, ``signoff/mbf_partition.grade_143.toml``
   * - stand-alone SDCs and timing reports of the hand-off
     - from the 125 MHz configurations
     - from the 143 MHz configurations

The Liberty views are written once from the final databases, with the 143 MHz
grade's view constraints (``constraints/mbf_top.grade_143.views.sdc`` and
``mbf_partition.grade_143.views.sdc``), and both grades' sign-off reads them.

The event clock ``clk_evt`` stays at 50.0 ns and the scan shift at 40.0 ns in
both grades, with the same budgets for the event interface and for scan in the
shift mode. The ratio of the
``clk_evt`` period to the ``clk`` period is 6.25 at 8.0 ns and 7.14 at
7.0 ns, well above the two periods that the specification requires (section
Sequencer and events, Clock ratio).

Software and the console see no difference in cycles. The register map,
STATUS, the AHB-Lite wait states, the preload, the memory test and the reset
behaviour are the same cycle for cycle, and so is the latency of every
element and output slot, 21 cycles at most (168 ns at 8.0 ns, 147 ns at
7.0 ns). Dies that are aligned on their measured latency in cycles therefore
align in the same way at either grade. Only times scale with the period, such
as the test time (see Memory test, Test time) and the length of an AHB-Lite
transfer.

Clocks
======

``clk`` is the fabric clock, 125 MHz or 142.9 MHz by grade, and ``clk_evt``
the 20 MHz clock of the cable controller at both grades. The two are
asynchronous, and every crossing between them is inside the block. The port
budgets count from the mean arrival of the block's tree at its registers, so
the chip's tree must treat each clock pin as a sink with that insertion delay
and arrive there earlier by it.

.. list-table:: Insertion delay, mean arrival at the registers (ns)
   :header-rows: 1

   * - clock pin
     - slow
     - typical
     - fast
     - run
   * - ``mbf_top/clk``
     - 3.017
     - 1.889
     - 1.253
     - R1
   * - ``mbf_top/clk_evt``
     - 0.270
     - 0.171
     - 0.116
     - R1
   * - ``mbf_partition/clk`` (from its own pin, inside the top)
     - 1.741
     - not reported
     - 0.722
     - R1 (clock report)

The Liberty views carry the same delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, as a function of the input
slew. The top's tree already reaches each partition's clock pin early by the
partition's delay. Across the hierarchy, the partitions' registers are
clocked 0.012 to 0.043 ns ahead of the top's mean at the slow corner and
0.003 to 0.016 ns behind it at the fast corner (R1, clock report). The
registers on port paths lie within 0.095 ns of the mean at the slow corner.

Resets
======

``rst_n`` is the fabric reset. It may be asserted at any time and must be
released synchronously to ``clk`` within the AHB-Lite input budget (4.0 ns
at 8.0 ns, 3.5 ns at 7.0 ns), like AHB-Lite's HRESETn. Its recovery and
removal are timed at every register (recovery +0.393 ns and removal
+0.501 ns at the slow corner, removal +0.170 ns at the fast corner, R1 at
8.0 ns).
``rst_evt_n`` is the event-domain reset. It may be asserted and released at
any time, since two ``clk_evt`` stages inside release it.

The two resets can be used apart:

- A fabric reset alone clears the partitions, sequencer, crossbar, output
  stage and AHB-Lite slave, drives ``ch_data``, ``ch_frame``, ``fe_*_gain``,
  ``fe_*_frame`` and ``evt_ready`` to zero at once, and keeps the event
  map's contents unless it aborts a memory test. A trigger held in the event
  domain, or taken at the first two ``clk_evt`` edges after the assertion,
  stays in its slot however long the reset lasts and is sent after the
  release as a new request.
- An event-domain reset alone clears the handshake, the held trigger and
  ``evt_ready``, and leaves the active configuration running. ``evt_ready``
  rises at the fifth ``clk_evt`` edge after the release if the shadow set is
  full and no trigger is in flight or held.

In scan mode both resets come straight from their ports.

Port budgets
============

Each budget is the external delay the chip may take, counted from the mean
clock arrival at the block's registers. Every minimum is 0.0 ns. The fabric
interfaces keep a share of the period at both grades, and the shift mode
keeps the functional budgets but for the scan ports.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - rule
     - functional mode, 8.0 ns
     - functional mode, 7.0 ns
     - shift mode
   * - ``fe_*_data`` in, ``fe_*_gain`` and ``fe_*_frame`` out
     - ``clk``
     - 65% of the period
     - 5.2
     - 4.55
     - as functional
   * - ``ch_data``, ``ch_frame`` out
     - ``clk``
     - 45% of the period
     - 3.6
     - 3.15
     - as functional
   * - ``ahb_*`` in and out
     - ``clk``
     - 50% of the period
     - 4.0
     - 3.5
     - as functional
   * - ``evt_trigger``, ``evt_index`` in, ``evt_ready`` out
     - ``clk_evt``
     - fixed
     - 25.0
     - 25.0
     - 25.0
   * - ``rst_n`` in
     - ``clk``
     - the AHB-Lite budget
     - 4.0
     - 3.5
     - as functional
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - the AHB-Lite budget; half the shift period
     - 4.0
     - 3.5
     - 20.0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_evt``
     - the AHB-Lite budget; half the shift period
     - 4.0
     - 3.5
     - 20.0

All figures are in ns. The functional mode runs ``clk`` at the grade's period
(8.0 or 7.0 ns) and ``clk_evt`` at 50.0 ns, the shift mode both at 40.0 ns.
The layout is timed at those periods, so ``clk_evt`` must not run faster than
50.0 ns. Either clock may run slower, with ``clk_evt`` at two ``clk`` periods
or more (``clk`` up to 25.0 ns at ``clk_evt`` 50.0 ns). ``rst_evt_n`` has no
budget. Inside the block a maximum delay of one fabric period (8.0 ns, or
7.0 ns at the 143 MHz grade) bounds its tree and every crossing between the
two clocks, and two fabric periods (16.0 ns, or 14.0 ns) bound the path from
``rst_n`` into the ``clk_evt`` domain.

Clock arrival in the handed-off constraints
-------------------------------------------

The project's own SDCs ask the sign-off command for the mean arrival while
they are read (``at_mean_arrival``), so they need its SDC procedures. The
handed-off SDCs carry the arrival as numbers instead, one SDC for each mode
and corner, because the arrival differs between corners. Sign-off takes as
reference the register whose clock arrival, midway between early and late,
lies nearest the mean over all the level's registers (macros left out). A
``-max`` budget then counts from that register's late arrival and a ``-min``
budget from its early one. The same figures are measured on the final netlist
with sign-off's parasitics and write them into each SDC as ``CLOCK_late``
and ``CLOCK_early``. An input delay adds them to the budget and an output
delay subtracts them, since it counts back from the capture edge. For
example, the top's ``ahb_*`` inputs at the slow corner read:

.. code-block:: tcl

   set clk_late 3.168
   set clk_early 2.866
   set_input_delay -clock clk -max [expr {4.0 + $clk_late}] $ahb_inputs
   set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $ahb_inputs

At the 143 MHz grade the budget in the first line is 3.5 ns. The values
are the same in both modes (run H1, commit ``6280f43``, at 8.0 ns):

.. list-table:: Clock arrival written into the handed-off SDCs (ns)
   :header-rows: 1

   * - level, clock
     - corner
     - mean
     - reference register
     - late
     - early
   * - ``mbf_partition``, ``clk``
     - slow
     - 1.680
     - ``g_fine[1].u_fine_delay.g_tile[1].history[56]``
     - 1.764
     - 1.596
   * - ``mbf_partition``, ``clk``
     - typical
     - 1.048
     - ``g_fine[3].u_fine_delay.g_tile[1].interpolated[39]``
     - 1.100
     - 0.995
   * - ``mbf_partition``, ``clk``
     - fast
     - 0.698
     - ``g_fine[0].u_fine_delay.g_tile[1].history[136]``
     - 0.733
     - 0.663
   * - ``mbf_top``, ``clk``
     - slow
     - 3.017
     - ``u_crossbar.held_end_q[36][0]``
     - 3.168
     - 2.866
   * - ``mbf_top``, ``clk``
     - typical
     - 1.889
     - ``u_crossbar.held_end_q[18][5]``
     - 1.984
     - 1.795
   * - ``mbf_top``, ``clk``
     - fast
     - 1.253
     - ``u_crossbar.channel_strobe_q``
     - 1.316
     - 1.190
   * - ``mbf_top``, ``clk_evt``
     - slow
     - 0.270
     - ``u_event_interface.held_index_q[2]``
     - 0.284
     - 0.257
   * - ``mbf_top``, ``clk_evt``
     - typical
     - 0.171
     - ``u_event_interface.held_index_q[2]``
     - 0.180
     - 0.162
   * - ``mbf_top``, ``clk_evt``
     - fast
     - 0.116
     - ``u_event_interface.held_index_q[2]``
     - 0.122
     - 0.110

The top's means are the insertion delays of the Clocks table. A change of the
layout or of the parasitics changes these values, so they are measured again
by every ``make handoff``.

Scan
====

Every register is on one of six chains, and every chain is on the west edge.
The spare flip-flops are on none (see Spares).

.. list-table:: Chains of the layouts of P6 and T12
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - order
   * - 0 to 3
     - ``scan_in[0..3]`` to ``scan_out[0..3]``
     - ``clk``
     - 4,044 each
     - chain 0 through NW, 1 through NE, 2 through SW and 3 through SE,
       each by rows of flops, alternately west to east and east to west
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 2,631
     - the top's ``clk`` registers, the west half from south to north and
       then the east half from north to south
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk_evt``
     - 22
     - the top's ``clk_evt`` registers, in the same way

The tester drives ``scan_mode`` and ``scan_en`` from the chip's pins, or the
chip's test controller drives them:

.. list-table::
   :header-rows: 1

   * - operation
     - ``scan_mode``
     - ``scan_en``
   * - mission
     - 0
     - 0
   * - shift, both clocks at 40 ns
     - 1
     - 1
   * - capture
     - 1
     - 0

``scan_mode`` = 1 takes both resets from their ports, bypassing the reset
synchronizer, and the tester holds them steady while it shifts. ``scan_en``
is timed in the shift mode as a port with a budget of 20 ns against the
40 ns shift clock, at every scan-enable pin of the top and the partitions,
so the chip may change it up to 20 ns after a shift edge and it settles
before the next. Mission operation holds it low. Inside the block it is
buffered from the port to every flop and to the partitions' pins.

Memory test
===========

Release 1.2 tests the block's 20 SRAMs through their BIST ports. Each
partition has a controller for its four delay banks, and the top has one for
the four event banks. The five controllers run the same march test in the same
cycles. It is March C- on a checkerboard background, then a pass that checks
every bit of the write mask, then March C- again on an all-zero background, 30
operations on every word. The test covers all 327,680 SRAM bits, including
the 16 delay banks that scan cannot reach. It is started and read over
AHB-Lite alone and runs on ``clk``, so the chip needs no pin for it. The
algorithm and its cycles are in the Tapaculo-MBF specification (section
Memory test), and every outcome at the ports is in the Tapaculo-MBF interface
(section Memory test).

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - fields
   * - 0x2004
     - MBIST_CONTROL
     - START (bit 0), INJECT (8), INJECT_MACRO (20:16), INJECT_BIT (29:24)
   * - 0x2008
     - MBIST_STATUS
     - BUSY (0), DONE (1), PASS (2), MAP_LOST (3, write 1 to clear)
   * - 0x200C
     - MBIST_RESULT
     - FAIL (19:0), one bit for each memory
   * - 0x2010
     - MBIST_FAILURE
     - the first failure: MACRO (4:0), ELEMENT (11:8), ADDRESS (21:14), BIT
       (29:24), VALID (31)
   * - 0x2014
     - MBIST_COUNT
     - COUNT (11:0), the failing reads of the memory in MACRO

The registers and the test program name a memory by its index:

.. list-table::
   :header-rows: 1

   * - index
     - memory
   * - 0 to 3
     - delay banks 0 to 3 of NW (``u_part_nw``)
   * - 4 to 7
     - delay banks 0 to 3 of NE (``u_part_ne``)
   * - 8 to 11
     - delay banks 0 to 3 of SW (``u_part_sw``)
   * - 12 to 15
     - delay banks 0 to 3 of SE (``u_part_se``)
   * - 16 to 19
     - event banks 0 to 3 (``u_event_map.u_bank_0`` to ``u_bank_3``)

Event bank b holds events 8b to 8b + 7, word w of event k at address
32 x (k mod 8) + w.

Running a test
--------------

A test program after the power-up reset, before the first trigger, runs:

1. Write 0x0000_0001 to MBIST_CONTROL. BUSY and MAP_LOST read 1 from the next
   cycle.
2. Poll MBIST_STATUS until DONE = 1. A passing test reads 0x0000_000E (DONE,
   PASS and MAP_LOST).
3. If PASS = 0, read MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT.

It then restores the event map as described under After a test.

START should be written as a whole word. INJECT, INJECT_MACRO and INJECT_BIT
keep their values from one test to the next, and only the byte lanes that a
write includes are changed. A word write of 0x0000_0001 clears them, whereas
a byte write of 0x01 to 0x2004 starts a test with whatever they hold, which
after a fail-path check is another fail-path check. A write without byte
lane 0 starts no test, and a START while BUSY = 1 is ignored.

FAIL bit i is set when memory i has failed at least one compare.
MBIST_FAILURE records the earliest failing compare. Among memories that fail
in the same cycle it names the lowest index, and BIT is the lowest failing
bit of the word. COUNT is the number of failing reads of that memory over the
whole test, at most 3,584, since every word is read 14 times. For example,
MBIST_RESULT = 0x0001_0000 with MBIST_FAILURE = 0x8C11_C910 means that only
event bank 0 failed, first in element 9 at address 0x47 (word 7 of event 2),
where bit 12 read 0 instead of 1. The results are final once DONE = 1 and
stay until the next START or ``rst_n``.

The test also checks bits 63:60 of the delay banks and the reserved bits
63:59 of the event words, which the mission does not use. A failure there
sets the memory's FAIL bit like any other, and the test program decides what
it means for the die.

Test time
---------

S is the cycle of the data phase of the START write. The memories are taken
from the mission from S + 2 to S + 7,689 (7,688 cycles), and DONE reads 1
from S + 7,691. A test therefore takes 7,691 ``clk`` cycles at either grade,
61.5 us at 8.0 ns and 53.8 us at 7.0 ns (seven eighths of the 8.0 ns time),
and longer in proportion when the chip runs ``clk`` slower. All 20
memories are tested at once, each with one operation in every cycle from
S + 6 to S + 7,685.

What a test leaves behind
-------------------------

A test overwrites every word of all 20 memories. After a passing test, or a
fail-path check on good memories, every word is zero. After a test that
found a failure, or one cut short by ``rst_n``, the contents are undefined.
Either way the event map is lost, and START sets MAP_LOST to say so.

While the memories are owned, the event map still answers AHB-Lite with
OKAY and its usual wait states, but writes are dropped and reads return 0.
The test registers answer as at any other time. Software should therefore
leave the map alone from the START write until DONE = 1.

In cycle S + 2 the sequencer abandons any preload under way and empties the
shadow set. SHADOW_FULL and PRELOAD_BUSY read 0 from the next cycle, unless
a trigger decided in S + 2 starts a preload, and ``evt_ready`` falls at the
third rising ``clk_evt`` edge after S + 2 (the fourth if its synchronizer
resolves late). A swap decided before or in S + 2 still takes place at its
boundary. A preload decided in S + 2 is not abandoned and waits for the
banks.

The active configuration keeps running, and ``ch_frame``, ``fe_gain`` and
``fe_frame`` keep their timing. The delay lines, however, lose their writes
while the memories are owned and read whatever the macros drive. Output n
uses the reads of periods n - 3 to n of every tile, so it is undefined if
any of them falls in the owned cycles. After a passing test the delay banks
hold zero, and the outputs look as if the delay lines had been cleared at
the end of the test. After a test that found a failure, an output stays
undefined until all its reads return samples written after the test. In
both cases the chip should discard ``ch_data`` from the START write until
the delay lines have refilled, which takes the largest coarse delay of the
active event and the three periods of the fine-delay window.

After a test
------------

Once DONE = 1 and the results have been read, software must:

1. Reload the event map over AHB-Lite.
2. Clear MAP_LOST by writing 0x0000_0008 to MBIST_STATUS. A clear while
   BUSY = 1 is ignored.
3. Let the cable controller trigger again.

The cable controller should send no trigger from the START write until the
map has been reloaded. MAP_LOST blocks nothing, so such a trigger is taken,
and its preload waits for the test and reads the map as the test left it.
After a passing test that is an all-zero event, in which every route and
select is 0 and every channel sum is 0.

Because the test empties the shadow set, the first trigger after it preloads
its event without a swap, as after a fabric reset, and ``evt_ready`` rises
when that preload is done. The next trigger swaps the event in.

Power-up and reset
------------------

No test runs at power-up. The enable registers of the five controllers have
no reset and start with any value. They clear in the first three ``clk``
edges after the first assertion of ``rst_n``, with ``A_BIST_EN`` at 0 from the
first edge and the mission's enables back after the third. With ``clk``
stopped, no memory operation takes place and the registers clear once
``clk`` runs. After the power-up reset MAP_LOST = 1, the results read 0 and
the memories' contents are undefined, so the map must be written before the
first trigger, as in earlier releases.

``rst_n`` may be asserted during a test, and it aborts the test. No memory
operation follows the assertion. BUSY, DONE, MBIST_RESULT, MBIST_FAILURE and
MBIST_COUNT clear and MAP_LOST is set, so a reset between DONE and the read
of the results loses them.

.. list-table::
   :header-rows: 1

   * - assertion of ``rst_n``
     - outcome
   * - from S to S + 1
     - the test is cancelled before any memory is owned, and every memory is
       left as it was
   * - from S + 2 while BUSY = 1
     - the test is aborted, and the contents of all 20 memories are undefined
   * - low at a single ``clk`` edge, aborting a test
     - after an assertion from S + 4 to S + 7,686, while ``A_BIST_EN`` is 1,
       the memories are still the test's in cycle 0, so an event-map read
       whose bank cycle is cycle 0 returns 0. After one in S + 2 or S + 3 the
       read returns the word as it stands, and after one from S + 7,687 the
       word as the test left it. A write whose address phase is in cycle 0 is
       made
   * - ``rst_evt_n`` at any time
     - no effect on the test

MAP_LOST is set by every ``rst_n``, because nothing tells after a reset
whether a test was running. Software that finds MAP_LOST = 1 reloads the
map.

Fail-path check
---------------

A test that never fails would pass every die. The fail-path check proves on
a tester that a failure reaches the registers, and it is run on a die whose
plain test has passed. With INJECT = 1 in the START write, the controller of
memory INJECT_MACRO inverts the expected value of bit INJECT_BIT on every
read of that memory, so every read fails. INJECT_MACRO = 31 inverts the bit
in all 20 memories, and 20 to 30 name no memory. On good memories the check
must read:

.. list-table::
   :header-rows: 1

   * - register
     - one memory (INJECT_MACRO = m)
     - all memories (INJECT_MACRO = 31)
   * - MBIST_STATUS
     - DONE = 1, PASS = 0 (0x0000_000A with MAP_LOST)
     - the same
   * - MBIST_RESULT
     - bit m alone
     - 0x000F_FFFF
   * - MBIST_FAILURE
     - VALID = 1, MACRO = m, ELEMENT = 1, ADDRESS = 0, BIT = INJECT_BIT
     - the same with MACRO = 0
   * - MBIST_COUNT
     - 3,584 (0x0000_0E00)
     - 3,584

For example, the check of bit 37 of delay bank 1 of NE (memory 5) writes
0x2505_0101 and reads MBIST_RESULT = 0x0000_0020 and MBIST_FAILURE =
0xA500_0105. The check of bit 42 in all memories writes 0x2A1F_0101 and reads
MBIST_FAILURE = 0xAA00_0100.

The count shows that every read of the memory was made and compared. The
check of all 20 memories also finds a FAIL bit stuck at 0 in any memory, and
it makes the five controllers fail in the same cycle, which checks that the
registers order them by index. Any other outcome means that the test logic
is faulty and that its PASS cannot be trusted. A check overwrites the
memories and sets MAP_LOST just as a test does, and a plain test after it
must clear INJECT with a word write of 0x0000_0001.

Scan and ATPG
-------------

The test's registers are on the existing chains. Each partition's controller
is on its partition's chain (0 to 3), and the top's controller and test
registers are on chain 4.

In shift (``scan_en`` = 1), ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of
every macro are held at 0, so shifting makes no memory operation.

In capture (``scan_mode`` = 1, ``scan_en`` = 0) the macros run from the
values loaded into their pin registers. The macro allows no access in the
cycle before, the cycle of and the cycle after a change of ``A_BIST_EN``,
and capture must keep that rule too. ATPG patterns must therefore load 0
into the enable register of each of the five controllers, and load every
controller idle with no start pulse on its way, so that ``A_BIST_EN`` stays
at 0 at every capture edge.

Limits of the test
------------------

The test finds stuck-at and transition faults, address decoder faults,
coupling between words, state coupling between neighbouring bits of a word,
mask bits that are ignored or stuck, and faults in the read and write
circuits and ``A_DOUT``. It does not find:

- data retention faults, because the test has no pause,
- most coupling between bits of equal parity in a word (bits i and i + 2),
  and part of the coupling set off by a transition between bits of one word,
- neighbourhood pattern-sensitive faults and linked faults,
- faults in the macro's mission input path (``A_ADDR``, ``A_DIN``, ``A_BM``,
  ``A_MEN``, ``A_WEN``, ``A_REN`` and the macro's input logic behind them),
  which the BIST port bypasses,
- faults in the read path from the event banks' ``A_DOUT`` into the AHB-Lite
  and preload registers,
- ``A_DLY`` timing, since ``A_DLY`` is tied to 1,
- faults that need another clock or supply voltage.

The gates between the last scan register and the macros' mission pins are
tested by neither scan nor the memory test. For the event banks, a test
program can cover them, and the read path into the AHB-Lite slave, by
writing and reading back the event map. The delay banks' mission path shows
only in the channel sums. The test runs at the clock and supply that the
chip gives it and has no margin setting of its own, so a tester that wants
margins sets them on ``clk`` and the supply. The table of fault classes with
its reasons is in the Tapaculo-MBF specification (section Memory test,
Faults detected).

Swap status
===========

Release 1.5 added SWAPPED, bit 4 of STATUS (0x2000), read and write 1 to
clear. Every swap of the active set sets it, also a swap to the event that
is already active, which changes no other STATUS bit. A write of 0x0000_0010
clears it without touching TRIG_IGNORED, and a fabric reset clears it, but
``rst_evt_n`` and a memory test do not.

Console software that needs to know whether a trigger swapped clears
SWAPPED, triggers, and polls STATUS until SWAPPED or TRIG_IGNORED reads 1. The
poll must have a bound, since a trigger that preloads into an empty shadow
set sets neither bit. The procedure and its bound are in the Tapaculo-MBF
interface (section AHB-Lite slave, Checking a swap).

Release 1.5 made the bit on spare cells of release 1.4's routed top, by a
metal-only change (see the ECOs document). From release 2.0 it is an ordinary
register of the sequencer in the RTL (``swapped_q``), synthesized and placed
with the rest of the top, and on scan chain 4 with the top's other ``clk``
registers.

Spares
======

Each level holds spare cells for a metal-only change, 1% of its synthesized
cells in groups of one flip-flop, two NAND2, one NOR2, one AOI21, two
inverters and a buffer: 24 groups in the partition (192 gates, 768 in the
four copies) and 12 at the top (96 gates). Their inputs
are tied, their outputs open, and the flip-flops are on no clock tree and no
chain. The cells are named ``spare_<group>_<kind>_<n>``; each level's
``reports/spares.txt`` lists the groups and their sites, and the ECO
document describes how a change takes one.

Hand-off
========

``make handoff`` writes, for each level, from its final database and its
sign-off run:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the GDS that sign-off judged (its hash is compared with sign-off's)
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at the three corners
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the final netlist, without and with supply pins
   * - ``LEVEL.CORNER.spef``
     - sign-off's parasitics at each corner
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - the constraints of each mode and corner, standing alone
   * - ``sdc/modes.txt``
     - each mode and corner with its SDC, its SPEF and, for the top, the
       partition's views
   * - ``reports/timing.rpt``, ``ir.rpt``, ``summary.rpt``
     - slack of each mode and corner with the worst paths, drop on each
       rail, and cells, area and power

``MANIFEST.txt`` beside the levels lists every file with its sha256, the
hand-off run (``HANDOFF_RUN``), the commit, each level's sign-off report,
and which SDC and SPEF time each mode and corner.

Each SDC is built from the files that sign-off reads for the mode
(``[[mode]]`` in ``signoff/LEVEL.toml``, for the top's functional mode
``mbf_top.func.sdc`` and then ``mbf_top.mission.sdc``). The 143 MHz grade's
SDCs are built in the same way from ``signoff/LEVEL.grade_143.toml``, for
the top's functional mode from ``mbf_top.grade_143.func.sdc`` and then
``mbf_top.mission.sdc``, by ``make handoff HANDOFF_GRADE=grade_143``, which
writes the grade's hand-off under ``build/handoff.grade_143/``. The GDS,
LEF, netlists, SPEF and timing views in it are the same files as in the
125 MHz hand-off. The files that they
source from ``constraints/`` are copied in where they are sourced, and the
arrival of the Port budgets section replaces the sign-off command's
procedures (``/opt/signoff/sdc.tcl``), which the hand-off no longer needs.
The SDC also propagates the clocks, because the arrival values count from
the built tree. The lines that the arrival sets apart, up to the point where
the project's SDC asks for it (clocks, case analysis, drivers, margins and
derates), are timed first by ``flow/handoff_arrival.tcl`` in OpenSTA on the
final netlist with sign-off's parasitics. The SDC sources nothing, so it can
be read from any folder. The kit's Liberty of each corner comes from the
kit: the standard cells' ``sg13g2_stdcell_CORNER`` view and the SRAM's
``RM_IHPSG13_1P_256x64_c2_bm_bist_CORNER`` view (at the fast corner, its
``fast_1p32V_m55C`` file).

``make handoff-timing`` then times every mode and corner from the hand-off
folder alone, with ``flow/handoff_timing.tcl`` in OpenSTA: the level's
netlist, SPEF and SDC, the kit's Liberty and, for the top, the partition's
handed-off views. Its worst setup and hold slack must lie within 1 ps of
sign-off's, the rounding of the arrival values. A row with a larger
difference, a missing file or a timer that stops fails the target. The
table goes to ``build/handoff-work/timing/table.txt``, and run H1 records
it.

Not checked at block level
==========================

- The chip's grid and bumps: every drop figure assumes ideal supplies at
  the block's straps.
- The kit's density rules, at both levels, and the kit's extra DRC rules at
  the top.
- Orientations other than R0.
- The kit's antenna deck without the credit for connected diffusion was run
  by hand on the top's GDS (run A2, no markers), not as part of sign-off.
