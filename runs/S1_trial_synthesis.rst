==================================
S1: trial synthesis of both levels
==================================

Both levels were synthesized at the slow corner from the RTL of commit
``8a18cc5`` (``make synth``), the top with the partition as a hardened block.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - without buffers and inverters
     - flip-flops
     - standard-cell area (um2)
     - plan
   * - mbf_partition
     - 17,828
     - 16,266
     - 4,044
     - 329,099
     - 26,000 cells, 4,600 flops
   * - mbf_top (own logic)
     - 31,274
     - 22,570
     - 1,925
     - 384,584
     - 27,000 cells

The die holds 4 x 17,828 + 31,274 = 102,586 cells against the planned
131,000. ``COLS`` was therefore left at 8, the top of its range, which is
the value nearest the planned sizes. Both levels stay far below the sign-off
limit of 1.5 times the locked cell counts (52,000 and 54,000).

The partition's path report with fan-out wire estimates showed -0.84 ns
through the shared fine-delay interpolator (the phase decode, the window
select, the weighting and the rounding add, 33 cells deep). The synthesis
tool's own layout estimate met 8 ns on the same netlist, so the path was left
to be judged at placement, where it met with 0.18 ns to spare (run P1). The
top's -0.01 ns was ``rst_n`` into the partitions with the partition still a
black box.

The crossbar is 29,600 of the top's cells, 7,500 of them fan-out buffers, so
the top comes out 16% above its planned size.

Both netlists were proved equal to the RTL by the equivalence checker in
under 10 s each.
