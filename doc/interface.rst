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
     - 8.0 ns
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
     - ``clk``, 5.2 ns
     - one tile of six 10-bit samples per cycle, element e in bits 10e + 9 to 10e
   * - ``fe_<q>_gain``
     - out
     - 4
     - north (south)
     - ``clk``, 5.2 ns
     - gain code of the tile in the current slot
   * - ``fe_<q>_frame``
     - out
     - 1
     - north (south)
     - ``clk``, 5.2 ns
     - high in the cycle before slot 0
   * - ``ch_data``
     - out
     - 56
     - east
     - ``clk``, 3.6 ns
     - four channel sums of 14 bits
   * - ``ch_frame``
     - out
     - 1
     - east
     - ``clk``, 3.6 ns
     - high with channels 0 to 3
   * - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - west
     - ``clk``, 4.0 ns
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - west
     - ``clk``, 4.0 ns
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

Every output comes from a register.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - south
     - scan

``row_in[i]`` lies exactly west of ``row_out[i]``, and ``col_fwd_in[j]``
exactly west of ``col_end[j]``. Every output comes from a register.

Partition inputs are registered at the pin where the schedule allows:
``sync``, ``cfg_valid``, ``cfg_addr``, ``cfg_data`` and ``cfg_swap`` each pass
one register before use. ``fe_data`` goes straight into the capture register.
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
   * - 0x2004 to 0x3FFF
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

A fabric reset clears STATUS. SHADOW_EVENT and PRELOAD_BUSY change in the
cycle after the fabric decides on a trigger, ACTIVE_EVENT and ACTIVE_VALID
in the cycle of the west partitions' ``cfg_swap``, and SHADOW_FULL when the
last control word has been written. A test should read STATUS only once it
has settled.

Timing
------

A transfer is taken in a cycle in which ``ahb_hsel`` = 1, ``ahb_htrans[1]`` = 1
(NONSEQ or SEQ) and ``ahb_hready`` = 1. IDLE and BUSY transfers get a
zero-wait OKAY.

- A write completes with no wait state. The bank is written in the data phase
  with ``ahb_hwdata``.
- A read takes one wait state: ``ahb_hreadyout`` is low in the first cycle of
  the data phase and high in the second, with ``ahb_hrdata``. STATUS reads
  take the same single wait state.
- ``ahb_hrdata`` is 0 outside the last cycle of a read's data phase.

Collisions
----------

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
- With the ``clk_evt`` period at two ``clk`` periods or more (derived in the
  Tapaculo-MBF specification, section Clock ratio), a trigger taken at the
  first edge after an event-domain reset is sent at once, and a trigger held
  behind it waits until that handshake has returned.

Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1

   * - reset
     - ports during reset
     - after release
   * - ``rst_n`` low
     - ``ch_data`` = 0, ``ch_frame`` = 0, every ``fe_<q>_gain`` = 0 and ``fe_<q>_frame`` = 0, ``ahb_hreadyout`` = 1, ``ahb_hrdata`` = 0, ``ahb_hresp`` = 0, ``evt_ready`` = 0
     - cycle 0 follows the first edge with ``rst_n`` high; the first ``fe_frame`` of NW and SW is in cycle 2, of NE and SE in cycle 6; the active set is all zeros, so every channel sum is 0 until the first swap; an AHB-Lite transfer in cycle 0 is taken
   * - ``rst_evt_n`` low
     - ``evt_ready`` = 0; no trigger is taken; the fabric keeps running with its active set
     - ``evt_ready`` rises once the synchronizer releases, if the shadow set is full and the handshake is idle

With the active set all zeros every route is 0 and every select is 0, so all
sums are zero.
