==================
Memory rebanking
==================

The memory release withdrew the 512-word by 64-bit single-port macro that the
first plan used for the delay lines and the event map. Every memory is now
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um, pins on one long
edge, Metal1 to Metal4 blocked), behind the wrapper ``mbf_sram_256x64``. The
design holds 20 of them and no instance or reference of the withdrawn shape.

The 256-word depth was chosen over 512 x 32 because its clock-to-output at the
slow corner is 5.16 ns against 6.39 ns. That leaves about 2 ns for the wire to
the read-data register on an 8 ns period.

Mapping
=======

Each withdrawn macro is split by depth into two banks. The instance paths
are those of the final netlists of release 1.0 (run R1): the partition's netlist
holds ``u_delay_line.u_bank_0.u_macro`` to ``u_bank_3.u_macro``, and the
top's holds the four partitions and the event banks.

.. list-table::
   :header-rows: 1

   * - withdrawn 512 x 64 macro
     - replacement banks
     - instances of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - ``u_part_nw``, delay line 0 (tile columns 0 and 1)
     - banks 0 and 1, one tile column each
     - ``u_part_nw/u_delay_line.u_bank_0.u_macro``,
       ``u_part_nw/u_delay_line.u_bank_1.u_macro``
   * - ``u_part_nw``, delay line 1 (tile columns 2 and 3)
     - banks 2 and 3, one tile column each
     - ``u_part_nw/u_delay_line.u_bank_2.u_macro``,
       ``u_part_nw/u_delay_line.u_bank_3.u_macro``
   * - ``u_part_ne``, delay line 0 (tile columns 0 and 1)
     - banks 0 and 1, one tile column each
     - ``u_part_ne/u_delay_line.u_bank_0.u_macro``,
       ``u_part_ne/u_delay_line.u_bank_1.u_macro``
   * - ``u_part_ne``, delay line 1 (tile columns 2 and 3)
     - banks 2 and 3, one tile column each
     - ``u_part_ne/u_delay_line.u_bank_2.u_macro``,
       ``u_part_ne/u_delay_line.u_bank_3.u_macro``
   * - ``u_part_sw``, delay line 0 (tile columns 0 and 1)
     - banks 0 and 1, one tile column each
     - ``u_part_sw/u_delay_line.u_bank_0.u_macro``,
       ``u_part_sw/u_delay_line.u_bank_1.u_macro``
   * - ``u_part_sw``, delay line 1 (tile columns 2 and 3)
     - banks 2 and 3, one tile column each
     - ``u_part_sw/u_delay_line.u_bank_2.u_macro``,
       ``u_part_sw/u_delay_line.u_bank_3.u_macro``
   * - ``u_part_se``, delay line 0 (tile columns 0 and 1)
     - banks 0 and 1, one tile column each
     - ``u_part_se/u_delay_line.u_bank_0.u_macro``,
       ``u_part_se/u_delay_line.u_bank_1.u_macro``
   * - ``u_part_se``, delay line 1 (tile columns 2 and 3)
     - banks 2 and 3, one tile column each
     - ``u_part_se/u_delay_line.u_bank_2.u_macro``,
       ``u_part_se/u_delay_line.u_bank_3.u_macro``
   * - event map 0 (events 0 to 15)
     - event banks 0 and 1, events 0 to 7 and 8 to 15
     - ``u_event_map.u_bank_0.u_macro``, ``u_event_map.u_bank_1.u_macro``
   * - event map 1 (events 16 to 31)
     - event banks 2 and 3, events 16 to 23 and 24 to 31
     - ``u_event_map.u_bank_2.u_macro``, ``u_event_map.u_bank_3.u_macro``

Eight withdrawn macros in the partitions become 16 banks, and two at the top
become four, 20 in all. No final netlist or GDS names the withdrawn macro
(run R1).

Latency
=======

The latency is the number of cycles beyond the programmed delay from a
sample at the front end to its sum on ``ch_data``, at its worst over the
capture and output slots.

.. list-table::
   :header-rows: 1

   * - figure
     - withdrawn macro, first plan
     - 256 x 64 banks, measured
   * - latency (cycles)
     - 21, by the specification's schedule; never built, so not measured
     - 21 (``bench_latency_cycles``, run R1)
   * - cycles per sum
     - 8, by the schedule
     - 8 (``bench_cycles_per_sum``, run R1)
   * - read path
     - bank read, read-data register, interpolation
     - the same three stages
   * - clock-to-output, slow corner
     - 6.42 ns
     - 5.16 ns

The bench measures the latency with impulses from every partition and
capture slot to every output slot. Every run of it in sign-off gave 21
(``bench_min_latency_cycles`` and ``bench_max_latency_cycles``). The
requirement is 24 cycles at most.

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
