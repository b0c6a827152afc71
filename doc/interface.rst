======================
Tapaculo-MBF interface
======================

This document gives what is seen at the ports and registers of ``mbf_top``
and ``mbf_partition``, fully enough to verify from. Cycle numbers and X are
those of the specification. Buses of several lanes pack lane i in bits
14i + 13 to 14i.

Top-level ports
===============

Each front-end group is repeated for ``nw``, ``ne``, ``sw`` and ``se``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock and budget
     - function
   * - ``clk``
     - in
     - 1
     - west
     - 8.0 ns, or 7.0 ns in the 143 MHz grade
     - fabric clock
   * - ``clk_evt``
     - in
     - 1
     - west
     - 50.0 ns or longer, and at least two ``clk`` periods
     - event clock
   * - ``rst_n``
     - in
     - 1
     - west
     - asserted asynchronously, released synchronously to ``clk``
     - fabric reset
   * - ``rst_evt_n``
     - in
     - 1
     - west
     - asynchronous
     - event-domain reset
   * - ``fe_<q>_data``
     - in
     - 60
     - north (south for ``sw``, ``se``)
     - ``clk``, 5.2 ns (4.55 ns)
     - one tile of six 10-bit samples per cycle, element e in bits 10e + 9 to 10e
   * - ``fe_<q>_gain``
     - out
     - 4
     - north (south)
     - ``clk``, 5.2 ns (4.55 ns)
     - gain code of the tile in the current slot
   * - ``fe_<q>_frame``
     - out
     - 1
     - north (south)
     - ``clk``, 5.2 ns (4.55 ns)
     - high in the cycle before slot 0
   * - ``ch_data``
     - out
     - 56
     - east
     - ``clk``, 3.6 ns (3.15 ns)
     - four channel sums of 14 bits
   * - ``ch_frame``
     - out
     - 1
     - east
     - ``clk``, 3.6 ns (3.15 ns)
     - high with channels 0 to 3
   * - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - west
     - ``clk``, 4.0 ns (3.5 ns)
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - west
     - ``clk``, 4.0 ns (3.5 ns)
     - AHB-Lite slave outputs
   * - ``evt_trigger``, ``evt_index[4:0]``
     - in
     -
     - west
     - ``clk_evt``, 25.0 ns
     - trigger and the index of the event to preload next
   * - ``evt_ready``
     - out
     - 1
     - west
     - ``clk_evt``, 25.0 ns
     - shadow set full and handshake idle
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - west
     - ``clk``, 20.0 ns in shift at 40.0 ns (``scan_en``); ``scan_mode`` static
     - shift enable; resets straight from the ports
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6
     - west
     - shift at 40.0 ns
     - chains 0 to 3 through NW, NE, SW, SE, 4 through the top's ``clk`` registers, 5 through its ``clk_evt`` registers

A budget in parentheses is that of the 143 MHz grade. The specification
derives the budgets of both grades (section Speed grades, Budgets). Every
output comes from a register. The memory test adds no port at the top.

Partition ports
===============

Edges are given in the partition's own frame. SW and SE are mirrored, so
their north edge faces the die's south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``fe_data``
     - in
     - 60
     - north
     - front-end tile
   * - ``fe_gain``, ``fe_frame``
     - out
     - 4, 1
     - north
     - as at the top
   * - ``row_in``
     - in
     - 6 x 14
     - west
     - row sums from the west neighbour (zero in the west partitions)
   * - ``col_fwd_in``
     - in
     - 8 x 14
     - west
     - column ends of the west neighbour (zero in the west partitions)
   * - ``row_out``
     - out
     - 6 x 14
     - east
     - row sums after tile column 3, valid at X + 4
   * - ``row_fwd_out``
     - out
     - 6 x 14
     - east
     - ``row_in`` registered at the end of X, held 8 cycles
   * - ``col_end``
     - out
     - 8 x 14
     - east
     - column sums after the join, valid at X + 3
   * - ``col_fwd_out``
     - out
     - 8 x 14
     - east
     - ``col_fwd_in`` registered at the end of X - 1, held 8 cycles
   * - ``col_part_out``
     - out
     - 8 x 14
     - south
     - column partial sums of tile row 1, valid at X + 2
   * - ``col_part_in``
     - in
     - 8 x 14
     - south
     - the mirrored neighbour's ``col_part_out``
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - fabric clock and reset
   * - ``sync``
     - in
     - 1
     - south
     - high in cycle X - 13 of every period
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[63:0]``
     - in
     -
     - south
     - shadow write: address 0 to 7 a tile, 8 the control word
   * - ``cfg_swap``
     - in
     - 1
     - south
     - high in cycle X_n - 15: output n uses the shadow set
   * - ``bist_start``
     - in
     - 1
     - south
     - memory test: one-cycle pulse that starts the test of the four delay banks (cycle B below)
   * - ``bist_inject``, ``bist_inject_all``, ``bist_inject_bank[1:0]``, ``bist_inject_bit[5:0]``
     - in
     - 1, 1, 2, 6
     - south
     - fail-path check: ``bist_inject`` is high in the partition that holds the target bank, with the bank and bit to invert; ``bist_inject_all`` inverts the bit in all four banks
   * - ``bist_done``
     - out
     - 1
     - south
     - the partition's test is complete; high until the next test starts or a reset
   * - ``bist_miss[3:0]``
     - out
     - 4
     - south
     - bank b has failed the compare of one read: one pulse for each failing read
   * - ``bist_miss_bit[5:0]``
     - out
     - 6
     - south
     - lowest failing bit of the lowest failing bank of that read, with ``bist_miss``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - south
     - scan

``row_in[i]`` lies exactly west of ``row_out[i]``, and ``col_fwd_in[j]``
exactly west of ``col_end[j]``. Every output comes from a register. The
``bist_`` pins sit on the south edge with the other control pins, at its
west end, where the west partitions' nets leave the centre channel at its
mouth by the west strip. The partition is hardened once and SW and SE are
mirrored, so the south edge faces the centre channel in every placement. The partition has ``scan_en``
but no ``scan_mode`` pin.

The partition keeps no result of its own. It reports each failing read on
``bist_miss`` and ``bist_miss_bit``, and the top keeps the sticky FAIL bits,
the first failure and the count for all 20 memories. The five controllers run
in the same cycles, so the top's own controller gives the element and address
of every read that a partition reports. Its test runs on the schedule of the
specification (Memory test, Schedule), counted here from the cycle B in which
``bist_start`` is high at the pin. At the top, B is S + 1 and t0 is B + 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - at the partition
   * - B
     - ``bist_start`` is high; ``bist_inject``, ``bist_inject_all``, ``bist_inject_bank`` and ``bist_inject_bit`` are taken at the end of the cycle and used for the whole test
   * - B + 1
     - the banks are owned (mission ``A_MEN`` at 0)
   * - B + 2
     - ``bist_done`` is 0
   * - B + 3 to B + 7,685
     - ``A_BIST_EN`` = 1 at every delay bank
   * - B + 5 to B + 7,684
     - the 7,680 operations
   * - B + 7,688
     - the last owned cycle
   * - B + 7,689
     - ``bist_done`` = 1; the mission has the banks again
   * - R + 3
     - ``bist_miss`` and ``bist_miss_bit`` for a failing read made at the bank pins in cycle R

The read's word is in a register in R + 2, where it is compared, and the
compare result leaves on ``bist_miss`` from a register in R + 3. The top's
controller reports the event banks in the same cycle, and the top's test
registers keep the results from these pulses (see Memory test registers). A
``bist_start`` pulse in cycles B + 1 to B + 7,687 is ignored, and the top
sends none before the test is done.

Partition inputs are registered at the pin where the schedule allows:
``sync``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_swap`` and
``bist_start`` each pass one register before use. ``fe_data`` goes straight
into the four capture registers, one for each delay bank.
``row_in``, ``col_fwd_in`` and ``col_part_in`` go into adders, since the
one-cycle tile step and the join leave no cycle for an input register.

Control word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - join bit of partition columns 0 to 7
   * - 8
     - forward enable
   * - 63:9
     - ignored

AHB-Lite slave
==============

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - contents
   * - 0x0000 to 0x1FFF
     - event map: event ``a[12:8]``, word ``a[7:3]``, bits 31:0 of the word when ``a[2]`` = 0 and bits 63:32 when ``a[2]`` = 1
   * - 0x2000
     - STATUS
   * - 0x2004
     - MBIST_CONTROL
   * - 0x2008
     - MBIST_STATUS
   * - 0x200C
     - MBIST_RESULT
   * - 0x2010
     - MBIST_FAILURE
   * - 0x2014
     - MBIST_COUNT
   * - 0x2018 to 0x3FFF
     - unmapped: reads return 0, writes are ignored

Every response is OKAY (``ahb_hresp`` = 0). Writes of 8 and 16 bits change
only their byte lanes, through the bank's bit mask. ``ahb_hsize`` above 2 is
taken as 32 bits. ``ahb_haddr[1:0]`` selects the byte lanes of narrow writes
as AHB-Lite's little-endian lanes do.

STATUS (0x2000)
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
   * - 0
     - SHADOW_FULL
     - read
     - the shadow set holds a complete record
   * - 1
     - PRELOAD_BUSY
     - read
     - a preload is running
   * - 2
     - ACTIVE_VALID
     - read
     - an event has been swapped in since the last fabric reset
   * - 3
     - TRIG_IGNORED
     - read, write 1 to clear
     - a trigger was ignored (sticky)
   * - 4
     - SWAPPED
     - read, write 1 to clear
     - the active set has been swapped (sticky), from release 1.5
   * - 12:8
     - ACTIVE_EVENT
     - read
     - index of the active event
   * - 20:16
     - SHADOW_EVENT
     - read
     - index of the event in (or being loaded into) the shadow set
   * - others
     -
     - read
     - 0

A fabric reset clears STATUS. PRELOAD_BUSY changes in the cycle after the
fabric decides on a trigger, and so does SHADOW_EVENT for a preload without a
swap. ACTIVE_EVENT and ACTIVE_VALID change in the cycle of the west
partitions' ``cfg_swap``. At a swap SHADOW_EVENT changes with ACTIVE_EVENT.
SHADOW_FULL changes when the last control word has been written. A memory
test clears SHADOW_FULL and PRELOAD_BUSY at the end of cycle t0 (see Memory
test). A test should read STATUS only once it has settled.

A STATUS read returns, in the second cycle of its data phase, the value that
STATUS has in the first. With c the cycle of the west partitions'
``cfg_swap``, a read whose address phase is in c - 1 therefore returns the
new ACTIVE_EVENT, and one in c - 2 the old.

SWAPPED (release 1.5) is set by every swap and reads 1 from the cycle of the
west partitions' ``cfg_swap``, the cycle in which ACTIVE_EVENT changes. That
includes a swap to the event that is already active, which changes no other
bit, because ACTIVE_EVENT keeps its index and ACTIVE_VALID is already 1. A write to STATUS clears TRIG_IGNORED when bit 3
of its data is 1 and SWAPPED when bit 4 is 1, and leaves the other bit
alone. Both bits are in byte lane 0, so a byte or halfword write that does
not include lane 0 clears neither.

Checking a swap
---------------

Before release 1.5 a console that triggered the same event twice could not
tell from STATUS whether the second trigger swapped. Only ``evt_ready``
showed it, and the AHB-Lite master does not see that port. With SWAPPED,
software checks a trigger as follows:

1. Write 0x0000_0010 to STATUS to clear SWAPPED. If TRIG_IGNORED may still be
   1 from an earlier trigger, write 0x0000_0018 instead.
2. Have the cable controller trigger the event.
3. Poll STATUS until SWAPPED or TRIG_IGNORED reads 1, and stop once the bound
   below has passed.

The poll needs a bound because some triggers make no swap. A trigger that
finds the shadow set empty, as the first one after a fabric reset or a memory
test does, starts a preload and sets neither bit, and an ignored trigger sets
only TRIG_IGNORED. A swap sets SWAPPED at most 12 ``clk`` cycles (96 ns at
8.0 ns, 84 ns at 7.0 ns) after the ``clk_evt`` edge that takes the trigger.
The fabric sees the request in the cycle that follows the second ``clk`` edge
after it, a late synchronizer adds one cycle, and the west partitions'
``cfg_swap`` then rises in the first cycle c at least two cycles later with
c mod 8 = 7, which takes up to nine cycles (Tapaculo-MBF specification,
section Sequencer and events, Handshake). A STATUS read whose data phase
starts after that returns the bit. Software that counts from its request to
the cable controller adds the controller's delay to ``evt_trigger`` and one
``clk_evt`` period.

Memory test registers
---------------------

Writes of 8 and 16 bits to the memory test registers change only their byte
lanes, as elsewhere in the address map. START is taken, and MAP_LOST is
cleared, only by a write that includes lane 0 (bits 7:0). INJECT,
INJECT_MACRO and INJECT_BIT change only when lanes 1, 2 and 3 are written. A
byte write of 0x01 to 0x2005 therefore sets INJECT and starts no test, even
with 0x0101_0101 on ``ahb_hwdata``. A read of any size returns the whole
register. Memories are named by the index of the specification (section
Memory test), and S is the cycle of the data phase of the write that sets
START.

.. list-table:: MBIST_CONTROL (0x2004)
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
     - reset
   * - 0
     - START
     - write 1
     - starts a test unless BUSY = 1; reads 0
     - 0
   * - 8
     - INJECT
     - read, write
     - the fail-path check is on in the test started by START
     - 0
   * - 20:16
     - INJECT_MACRO
     - read, write
     - memory whose expected bit is inverted: 0 to 19 one memory, 31 all 20 memories, 20 to 30 no memory
     - 0
   * - 29:24
     - INJECT_BIT
     - read, write
     - bit whose expected value is inverted, 0 to 63
     - 0
   * - others
     -
     - read
     - 0
     - 0

A test takes INJECT, INJECT_MACRO and INJECT_BIT as they stand after the
write that sets START, so they can be written with START in one transfer. A
write during a test changes the register but not the running test, and its
START is ignored.

.. list-table:: MBIST_STATUS (0x2008)
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
     - reset
   * - 0
     - BUSY
     - read
     - a test is running; 1 from cycle S + 1 until DONE rises
     - 0
   * - 1
     - DONE
     - read
     - the test started by the last START is complete, from the cycle given in the specification (Memory test, Schedule)
     - 0
   * - 2
     - PASS
     - read
     - DONE = 1 and MBIST_RESULT = 0
     - 0
   * - 3
     - MAP_LOST
     - read, write 1 to clear
     - the event map may not hold what software wrote; set by START and by ``rst_n``; a clear while BUSY = 1 is ignored
     - 1
   * - others
     -
     - read
     - 0
     - 0

.. list-table:: MBIST_RESULT (0x200C)
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
     - reset
   * - 19:0
     - FAIL
     - read
     - bit i: memory i has failed at least one compare in the last test (sticky, cleared by START)
     - 0
   * - 31:20
     -
     - read
     - 0
     - 0

.. list-table:: MBIST_FAILURE (0x2010)
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
     - reset
   * - 4:0
     - MACRO
     - read
     - index of the memory of the first failure
     - 0
   * - 11:8
     - ELEMENT
     - read
     - element of the test, 0 to 12
     - 0
   * - 21:14
     - ADDRESS
     - read
     - word address in the memory
     - 0
   * - 29:24
     - BIT
     - read
     - lowest failing bit of the word
     - 0
   * - 31
     - VALID
     - read
     - a failure has been recorded since the last START (cleared by START)
     - 0
   * - others
     -
     - read
     - 0
     - 0

.. list-table:: MBIST_COUNT (0x2014)
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
     - reset
   * - 11:0
     - COUNT
     - read
     - number of failing reads, in the last test, of the memory named by MBIST_FAILURE.MACRO; 0 while VALID = 0; cleared by START
     - 0
   * - 31:12
     -
     - read
     - 0
     - 0

Writes to MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT are ignored. They may
already show failures while a test runs, and they are final once DONE = 1.
With R the cycle of a failing read, the three registers show the first failure
from R + 5, and MBIST_COUNT counts each later failing read of that memory from
R + 4. A read of a test register returns its value in the first cycle of the
read's data phase.

Timing
------

A transfer is taken in a cycle in which ``ahb_hsel`` = 1, ``ahb_htrans[1]`` = 1
(NONSEQ or SEQ) and ``ahb_hready`` = 1. IDLE and BUSY transfers get a
zero-wait OKAY.

- A write completes with no wait state. The bank is written in the data phase
  with ``ahb_hwdata``.
- A read takes one wait state: ``ahb_hreadyout`` is low in the first cycle of
  the data phase and high in the second, with ``ahb_hrdata``. Reads of STATUS
  and of the memory test registers take the same single wait state.
- ``ahb_hrdata`` is 0 outside the last cycle of a read's data phase.

Every cycle figure of this description holds at both speed grades. The 143 MHz
grade changes the period of ``clk`` alone, and neither grade adds a wait state,
a preload cycle or a cycle of the memory test or of a reset. A time in ns
scales with the period:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - at 8.0 ns
     - at 7.0 ns
   * - write, data phase (no wait state)
     - 1
     - 8 ns
     - 7 ns
   * - read, data phase (one wait state)
     - 2
     - 16 ns
     - 14 ns
   * - read held behind a write to the same bank (two wait states)
     - 3
     - 24 ns
     - 21 ns
   * - collisions
     - as in the table of Collisions
     -
     -
   * - preload without a swap, bank free: PRELOAD_BUSY rises to SHADOW_FULL reading 1
     - 38
     - 304 ns
     - 266 ns
   * - preload after a swap, bank free: west partitions' ``cfg_swap`` in cycle c to the first word read
     - 25
     - 200 ns
     - 175 ns
   * - preload after a swap, bank free: cycle c to SHADOW_FULL set
     - 62
     - 496 ns
     - 434 ns
   * - preload: each cycle in which AHB-Lite holds the bank of the word that the preload reads next
     - adds 1
     -
     -
   * - SHADOW_FULL rising to ``evt_ready`` rising, handshake idle and no trigger held
     - the 3rd ``clk_evt`` edge (the 4th if the synchronizer resolves late)
     -
     -
   * - memory test, START's data phase S to DONE
     - 7,691
     - 61.5 us
     - 53.8 us
   * - memory test, memories owned (t0 = S + 2 to t0 + 7,687)
     - 7,688
     - 61.5 us
     - 53.8 us
   * - memory test, failing read R to the test registers, first failure
     - 5
     - 40 ns
     - 35 ns
   * - memory test, failing read R to MBIST_COUNT, each later failure
     - 4
     - 32 ns
     - 28 ns
   * - ``rst_n`` asserted during a test with ``A_BIST_EN`` = 1: ``A_BIST_EN`` falls, the mission's enables return
     - at the 1st and after the 3rd ``clk`` edge
     -
     -
   * - first ``fe_frame`` after the release of ``rst_n``, NW and SW (NE and SE)
     - cycle 2 (cycle 6), cycle 0 following the first edge with ``rst_n`` high
     -
     -
   * - trigger's ``clk_evt`` edge to SWAPPED, at most
     - 12
     - 96 ns
     - 84 ns

Collisions
----------

The bank cycle of a transfer is the cycle in which it uses its bank. For a
write it is the data phase. For a read it is the address phase, or the next
cycle when the read is held behind a write to the same bank (first row
below).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read's address phase meets a write's data phase on the same bank
     - the read waits one more cycle (two wait states) and returns the new data
   * - a read's address phase meets a write's data phase on another bank
     - no effect: one wait state
   * - AHB-Lite and the preload want the same bank in one cycle
     - AHB-Lite takes the bank; the preload reads that word in a later cycle
   * - a write to a word of the event being preloaded
     - the shadow set receives the word as the bank held it in the cycle the preload read it, so either the old or the new value; words the preload has not reached yet get the new value
   * - a write to STATUS with bit 3 set in the same cycle that a trigger is ignored
     - the bit stays set
   * - a write to STATUS with bit 4 set whose data phase ends at the edge on which a swap changes ACTIVE_EVENT (release 1.5)
     - SWAPPED stays set

Event interface
===============

See the specification for the handshake. As seen at the ports:

- ``evt_ready`` is low while ``rst_evt_n`` is low or its synchronizer has not
  released, and while ``rst_n`` is low (it clears at once).
- A rising ``clk_evt`` edge with ``evt_trigger`` = 1 takes a trigger, and
  ``evt_ready`` is low from that edge on.
- ``evt_ready`` rises again only after the fabric has acted on the trigger,
  the handshake has returned to idle, no held trigger remains and the shadow
  set is full.
- The first edge that takes a trigger is the third after the release of
  ``rst_n``, after a reset that two or more ``clk_evt`` edges see low, and
  the fourth after the release of ``rst_evt_n``. After a shorter reset the
  first two edges after the assertion can come after the release and still
  take a trigger: after ``rst_n`` it waits in the slot and is sent at the
  third edge, and after ``rst_evt_n`` it is cleared with the slot.
- A trigger taken while the handshake is busy or the fabric is in reset waits
  in one slot, and a later one replaces it. A fabric reset of any length
  leaves it there, and it is sent after the release. An event-domain reset
  clears it.
- With the ``clk_evt`` period at two ``clk`` periods or more (derived in the
  Tapaculo-MBF specification, section Clock ratio), a trigger taken at the
  first edge after an event-domain reset is sent at once, and a trigger held
  behind it waits until that handshake has returned.

Memory test
===========

The specification (section Memory test) gives the algorithm and the schedule.
A test owns the memories from cycle t0 = S + 2 to t0 + 7,687, and DONE reads
1 from S + 7,691. These are the outcomes of everything else that can happen
around a test:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - delay-line accesses while the memories are owned
     - writes are dropped, and the read-data registers take whatever the macros drive
   * - ``ch_data``, ``ch_frame``, ``fe_gain`` and ``fe_frame`` during and after a test
     - the active configuration keeps running, and ``ch_frame``, ``fe_gain`` and ``fe_frame`` keep their timing. Output n is undefined if any of its reads (periods n - 3 to n of every tile) falls in t0 to t0 + 7,687. After a test that passed, or a fail-path check on good memories, outputs whose reads all come later match the model with every sample written before t0 + 7,688 taken as zero. After a test that found a failure, an output is undefined until all its reads return samples written after t0 + 7,687
   * - AHB-Lite write to the event map during a test
     - OKAY with no wait state. A write whose bank cycle (its data phase) is in t0 to t0 + 7,687 is dropped, and one in cycle S + 1 is made and then overwritten by the test
   * - AHB-Lite read of the event map during a test
     - OKAY with the wait states of a read outside a test. It returns 0 when its bank cycle falls in t0 to t0 + 7,687, and otherwise the word as it stands. For example, a read of a bank with its address phase in S + 1, held behind a write to that bank with its data phase in S + 1, has its bank cycle in t0 and returns 0 with two wait states
   * - AHB-Lite access to the test registers during a test
     - reads and writes as at any other time. START is ignored, the other fields of MBIST_CONTROL are written but do not change the running test, a clear of MAP_LOST is ignored, and MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT show the failures found so far
   * - the shadow set and a preload when a test starts
     - in cycle t0 any preload under way is abandoned and the shadow set is emptied, whatever it held. SHADOW_FULL and PRELOAD_BUSY are 0 from t0 + 1, unless a trigger decided in t0 starts a preload, and ``evt_ready`` is low from the third rising ``clk_evt`` edge after t0 (the fourth if its synchronizer resolves late). A swap decided before t0 still takes place at its boundary, and the preload that would follow it is abandoned. A swap decided in t0 takes place as one decided before it. A preload decided in t0 is not abandoned, so PRELOAD_BUSY reads 1 from t0 + 1 and the preload waits for the banks
   * - triggers and the event handshake during and after a test
     - the handshake and the trigger rules are those of release 1.1. With the shadow set empty, the first trigger after t0 starts a preload without a swap. The preload waits while the memories are owned and then reads the words as the test left them, all zero after a passing test, so it loads an all-zero event
   * - ``rst_n`` during a test
     - the test is aborted. No memory operation follows the assertion. BUSY, DONE, MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT clear and MAP_LOST is set. An assertion from S to t0 - 1 cancels the test before t0 and leaves every memory as it was, including a write whose data phase is in S + 1. After a later one every memory's contents are undefined. Where ``A_BIST_EN`` is 1 at the assertion, it falls at the first ``clk`` edge and the mission's enables stay off for two more edges. After a reset that is low at a single ``clk`` edge while ``A_BIST_EN`` is 1 (t0 + 2 to t0 + 7,684), the memories are still the test's in cycle 0, so an event-map read whose bank cycle is cycle 0 returns 0. After one in t0 or t0 + 1 the read returns the word as it stands, and after one from t0 + 7,685 the word as the test left it. A write whose address phase is in cycle 0 is made
   * - ``rst_evt_n`` during a test
     - no effect on the test
   * - SWAPPED when a test starts and while it runs (release 1.5)
     - the test neither sets nor clears it. A swap decided before t0 still takes place at its period boundary and sets it
   * - START while BUSY = 1
     - ignored; the running test and its results continue, and the other lanes of that write are taken
   * - START after DONE
     - a new test: DONE, MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT clear and BUSY and MAP_LOST are set at the end of cycle S
   * - power-up
     - after the first ``rst_n`` no test runs, ``A_BIST_EN`` is 0 at every macro and MAP_LOST = 1. The memories' contents are undefined
   * - ``scan_en`` = 1
     - ``A_MEN`` and ``A_BIST_MEN`` of every macro are held at 0. ``A_BIST_EN`` is held at 0 too
   * - ``scan_mode`` = 1, ``scan_en`` = 0 (capture)
     - the macros run from the loaded registers. Patterns must keep ``A_BIST_EN`` at 0 as the specification requires (Memory test, Shift and capture)
   * - a write that clears MAP_LOST while BUSY = 1
     - ignored; MAP_LOST stays 1
   * - a trigger while MAP_LOST = 1
     - as in release 1.1. The preload reads the map as it stands, which after a passing test gives an all-zero event: every route and select is 0, and every channel sum is 0

Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1

   * - reset
     - ports during reset
     - after release
   * - ``rst_n`` low
     - ``ch_data`` = 0, ``ch_frame`` = 0, every ``fe_<q>_gain`` = 0 and ``fe_<q>_frame`` = 0, ``ahb_hreadyout`` = 1, ``ahb_hrdata`` = 0, ``ahb_hresp`` = 0, ``evt_ready`` = 0
     - cycle 0 follows the first edge with ``rst_n`` high; the first ``fe_frame`` of NW and SW is in cycle 2, of NE and SE in cycle 6; the active set is all zeros, so every channel sum is 0 until the first swap; an AHB-Lite transfer in cycle 0 is taken, and so is one whose address phase ends at the first edge with ``rst_n`` high, in the cycle before cycle 0
   * - ``rst_evt_n`` low
     - ``evt_ready`` = 0; no trigger is taken; the fabric keeps running with its active set
     - ``evt_ready`` rises once the synchronizer releases, if the shadow set is full and the handshake is idle

With the active set all zeros every route is 0 and every select is 0, so all
sums are zero.

STATUS reads 0 after a fabric reset, SWAPPED included (release 1.5).
``rst_evt_n`` does not clear SWAPPED, and a swap that the fabric decided
before the assertion still sets it at its period boundary.

.. list-table:: Memory test under reset
   :header-rows: 1

   * - register
     - while ``rst_n`` is low
     - after release
   * - MBIST_CONTROL
     - 0
     - 0
   * - MBIST_STATUS: BUSY, DONE, PASS
     - 0
     - 0 until a test is started
   * - MBIST_STATUS: MAP_LOST
     - 1
     - 1 until software clears it
   * - MBIST_RESULT, MBIST_FAILURE, MBIST_COUNT
     - 0
     - 0 until a test finds a failure
   * - ``A_BIST_EN`` of every macro
     - 0 from the first ``clk`` edge after the assertion
     - 0

``rst_evt_n`` changes none of these.
