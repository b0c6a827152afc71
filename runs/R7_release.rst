===============
R7: release 2.0
===============

Release 2.0 is the design of commit ``dcbd2fe``: release 1.5's change in the
RTL, the memory test's decoded fail-path bit, and one layout of both levels
for 7.0 ns in release 1.4's outline, signed off at 8.0 ns against the
specification's limits and at 7.0 ns against the 143 MHz grade's. The
commits after it change only documents, run records and the hand-off
script (``428c69c``, see Hand-off), and no file that synthesis, layout or
sign-off reads.

Commands and results
====================

A clean clone at ``dcbd2fe``, with an empty ``build/`` and the lock beside
it, ran these on 15 cores. The release runs, ``make test-power-grades``, the
NW partition's power runs, the hand-offs and the extra DRC rules ran side by
side after the layout, and CI's own command ran on a second clone of the
same commit beside the layout:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - 1 h 42 min
     - SIGNOFF PASS for all four configurations: the partition (29 checks)
       and the top (30) at 8.0 ns, the partition (29) and the top (30) at
       7.0 ns; the floorplan and scan targets, the scan shift of all three
       chains, the four-state reset, flat timing at both periods in both
       modes at both corners and the clock report all PASS
   * - ``signoff run signoff/mbf_partition.toml --release``,
       ``signoff/mbf_partition.grade_143.toml --release``
     - 31 min each, side by side
     - SIGNOFF PASS, 30 checks each (frozen, rebuilt, levels and faults not
       applicable)
   * - ``signoff run signoff/mbf_top.toml --release``,
       ``signoff/mbf_top.grade_143.toml --release``
     - 29 min each, side by side
     - SIGNOFF PASS, 31 checks each (frozen, rebuilt and faults not
       applicable)
   * - ``make test-power-grades``
     - 29 min
     - power, drop and (partition) LVS PASS on the mission workload and on
       the memory test at both levels and both grades
   * - power of ``dut.u_part_nw`` (a copy of the partition's configuration
       with that instance), mission, both grades
     - 6 min
     - PASS, 24.656 and 28.300 mW
   * - ``make handoff handoff-timing``, and with ``HANDOFF_GRADE=grade_143``
     - 5 min each
     - 40 files and ``MANIFEST.txt`` for each grade; hand-off timing PASS,
       12 of 12 modes and corners within 1 ps of sign-off at each grade
   * - ``make handoff-lef-compare`` against release 1.5's abstracts
     - 1 s
     - both abstracts SAME as release 1.5's (size, 977 and 432 pins,
       directions and pin shapes), with release 1.5's built again from tag
       ``v1.5`` (DEFs ``c45fc690`` and ``2c48c8a4``, as in run R6); a moved
       pin shape and two swapped pins are found
   * - ``make extra-drc``
     - 68 min (the partition 36 min, then the top 31 min)
     - drc PASS with the kit's extra rules at both levels, 0 violations
   * - ``.ci/run`` (``make test``) with an empty ``HOME``
     - 22 min 22 s
     - 26 of 26 steps passed, beside this run's layout (load average 0.71 at
       the start, about 15 during it); at ``46fa2d9``, which adds the
       figures, 26 of 26 in 14 min 17 s beside the extra DRC run; at
       ``14d14cf``, with ``tb/pending`` empty, 26 of 26 in 16 min 40 s

The first release runs of the partitions started beside the whole runs and
failed only the check ``record``, because the whole runs had not yet written
the layout's figures to ``runs/signoff.csv`` (cell area 505,503 um2 against
release 1.5's 492,310 um2). Started again after the whole runs, they passed.

The runs were made with the locked row ``*`` in ``tb/pending``. No item
failed, so no verdict depended on it, and the row was dropped afterwards
(``signoff lock`` still passes, since the project's copy may drop rows).

The layout is the third trial's of run G1 to the byte (partition DEF md5
``830bca13``, top ``70be3b1e``).

Hand-off
========

The first ``make handoff-timing`` at ``dcbd2fe`` failed on every partition
row: the partition's budgets are now bracketed expressions of the period,
which the hand-off script split at the first space, so its stand-alone
SDCs did not parse (``76 extra characters after close-brace``). The top's
six rows were within 1 ps. Commit ``428c69c`` carries a bracketed value
whole, and both grades' hand-offs were then made again in the same clone,
at that commit, from the same layout and sign-off runs, and passed.

Timing
======

.. list-table:: Worst slack, setup / hold (ns), functional mode
   :header-rows: 1

   * - configuration
     - slow
     - typical
     - fast
   * - partition, 8.0 and 7.0 ns
     - +0.110 / +0.249
     - +0.353 / +0.143
     - +0.497 / +0.066
   * - top, 8.0 ns
     - +0.666 / +0.295
     - +1.448 / +0.168
     - +1.846 / +0.097
   * - top, 7.0 ns
     - +0.149 / +0.295
     - +1.098 / +0.168
     - +1.496 / +0.097
   * - flat, 8.0 ns
     - +0.708 / +0.249
     - not run
     - +1.847 / +0.082
   * - flat, 7.0 ns
     - +0.149 / +0.249
     - not run
     - +1.497 / +0.082

The partition's worst setup path is the same at both periods
(``u_column_join.column_end[13]`` to the output ``col_end[13]``), because
its output budget is the period less 1.0 ns. In the shift mode the partition has +16.594 /
+0.066 ns and the top +4.933 / +0.097 ns at 8.0 ns and +3.433 / +0.097 ns
at 7.0 ns, where the crossing bounds follow the fabric period; flat, +4.972
and +6.033 ns of setup. Pair skew between partitions that exchange sums is
0.033 ns at most (clock report, slow corner).

.. list-table:: Flat timing by class, setup at the slow corner (ns)
   :header-rows: 1

   * - class
     - 8.0 ns
     - 7.0 ns
   * - fine delay
     - +1.297
     - +0.297
   * - tile step
     - +1.177
     - +0.177
   * - partition memory test compare
     - +1.278
     - +0.278
   * - crossbar to channel register
     - +1.740
     - +0.740
   * - event banks' address phase (S1)
     - +0.823
     - +0.323
   * - event banks' read data into the read-data register
     - +1.149
     - +0.149
   * - event banks' read data into the preload
     - +1.299
     - +0.299
   * - event banks' read data into the memory test's compare
     - +1.226
     - +0.226
   * - channel outputs
     - +3.295
     - +2.745

Latency and cycles
==================

Both grades' benches measured ``bench_latency_cycles`` 21,
``bench_cycles_per_sum`` 8 and ``bench_bist_cycles`` 7,691, and the
testbench's per-slot latency check passed at 7.0 and 8.0 ns. The
workload's window is 27,176 ns at 8.0 ns and 23,793 ns at 7.0 ns, 7/8 of it.

Power and drop (typical corner)
===============================

The partition runs take their activity from ``dut.u_part_ne``, the NW
figures from a copy with ``dut.u_part_nw``. The die counts two west runs,
two east runs and the top's own power, the top's ``power_mw`` less four
times the partition run it counted.

.. list-table:: Mission workload (mW)
   :header-rows: 1

   * - part
     - release 1.5 (R6), 8.0 ns
     - release 2.0, 8.0 ns
     - release 2.0, 7.0 ns
   * - NW partition
     - 25.041
     - 24.656
     - 28.300
   * - NE partition
     - 25.739
     - 25.346
     - 29.016
   * - the top's own
     - 12.826
     - 12.562
     - 14.329
   * - die (2 NW + 2 NE + top)
     - 114.385
     - 112.566
     - 128.961

.. list-table:: Memory test and drop
   :header-rows: 1

   * - figure
     - 8.0 ns
     - 7.0 ns
   * - partition power, memory test
     - 41.93 mW
     - 47.93 mW
   * - top ``power_mw``, memory test
     - 210.0 mW
     - 240.0 mW
   * - partition drop, mission / memory test (limit 2%)
     - 0.086% / 0.086%
     - 0.099% / 0.099%
   * - top drop, mission / memory test (limit 1%)
     - 0.042% / 0.058%
     - 0.050% / 0.066%

At 8.0 ns the die is 1.6% below release 1.5's. At 7.0 ns it is 1.146 times
the 8.0 ns figure, close to the clock ratio of 8/7, since the same work is
done in 7/8 of the time.

Outline and utilization
=======================

The die (3042.24 x 2007.18 um), the partition (1221.12 x 918.54 um), the
channels (29.76 and 29.82 um), the pin edges and order, the macros' places
and orientations and the power grid are release 1.4's. As the specification
counts it, the partition's scan netlist is 64.9% of its free core (427,536
um2 of 658,837 um2; release 1.5: 64.0%) and 76.7% as placed, within the
61 to 66% band, and the top's own logic 24.9%. The top has 13 spare groups
(1% of 10,042 netlist cells in groups of eight) and the partition 24.

Mutants and coverage
====================

Lines and branches were covered 100% in the partition and 100% and 99.3%
at the top. The draws caught 28 of 30 and 18 of 20 in the partition
(survivors 0, 8, 91 and 107) and 29 of 30 and 19 of 20 at the top
(survivors 23 and 111), the same at both grades. The survivors are
release 1.5's but for release 1.5's 29 at the top, which is not drawn now,
and the partition's 107, drawn as release 1.5's 106 was (a read-data gate's
load held on for one slot column).
