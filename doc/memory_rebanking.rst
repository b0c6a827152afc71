==================
Memory rebanking
==================

The memory release withdrew the 512-word by 64-bit single-port macro that the
first plan used for the delay lines and the event map. Every memory is now
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um, pins on one long
edge, Metal1 to Metal4 blocked), behind the wrapper ``mbf_sram_256x64``. The
design holds 20 of them and no instance or reference of the withdrawn shape.

We chose the 256-word depth over 512 x 32 because its clock-to-output at the
slow corner is 5.16 ns against 6.39 ns. That leaves about 2 ns for the wire to
the read-data register on an 8 ns period.

Mapping
=======

.. list-table::
   :header-rows: 1

   * - withdrawn macro
     - replacement banks
     - split
     - instances
   * - each partition, delay line 0 (tile columns 0 and 1)
     - banks 0 and 1
     - by depth: tile column
     - ``u_part_*/u_delay_line/u_bank_0``, ``u_bank_1``
   * - each partition, delay line 1 (tile columns 2 and 3)
     - banks 2 and 3
     - by depth: tile column
     - ``u_part_*/u_delay_line/u_bank_2``, ``u_bank_3``
   * - event map 0 (events 0 to 15)
     - event banks 0 and 1
     - by depth: events 0 to 7 and 8 to 15
     - ``u_event_map/u_bank_0``, ``u_bank_1``
   * - event map 1 (events 16 to 31)
     - event banks 2 and 3
     - by depth: events 16 to 23 and 24 to 31
     - ``u_event_map/u_bank_2``, ``u_bank_3``

Eight withdrawn macros in the partitions become 16 banks, and two at the top
become four, 20 in all.

Why the latency is unchanged
============================

An old delay macro served the four tiles of two tile columns. The schedule
uses each half of the partition (tile columns 0 and 1, and 2 and 3) in all
eight cycles of a period exactly once, which was the old macro's access
pattern. Split by tile column, each new bank takes the accesses of its two
tiles, in the same cycles as before, and is busy in four cycles of eight. No
bank is used twice in a cycle, so no access moves and no register is added.
The read path keeps its three stages (bank read, read-data register,
interpolation into the tile register), and the clock-to-output of the
256-word macro (5.16 ns at the slow corner) is shorter than the withdrawn
macro's (6.42 ns in the same release's slow-corner Liberty).

An event record is 32 words, so four banks of 256 words hold eight events
each, and the preload reads one word a cycle as before.
