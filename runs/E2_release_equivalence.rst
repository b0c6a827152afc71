===============================================
E2: release 1.3's RTL against release 1.2's
===============================================

Release 1.3 cuts the partition's clock power. The switch tiles' row and
column stages, the column join and the read-data registers load through
clock gates only in the cycles that use them, and each delay bank has its own
capture register. The partition's bus outputs therefore hold between loads,
where release 1.2 showed a new sum in every cycle, and the two releases can
only be equal where the specification defines those outputs. The run compared the
RTL of ``release13`` at ``e4eddfd`` with release 1.2 (``10f20ff``) in
mission mode: ``scan_en`` (and at the top ``scan_mode``) held at 0, the
partition's memory-test ports left out in both releases with their inputs at
0, and at the top no AHB-Lite transfer to the test registers, as in E1.

In the partition, ``row_out``, ``col_part_out`` and ``col_end`` were sampled
in their valid cycles alone (X + 4, X + 2 and X + 3). The wrapper takes the
cycles from each design's own phase ring (``u_capture.phase``, bit k high in
cycle X + k) and shows the ring as one more output, so the proof also checks
that both releases have the same valid cycles. Every other output of the
partition, and every port of the top, was compared in every cycle. Each job
had 4 threads and 1,500 s, the flat top 2,400 s. The jobs ran with
``EQUIV_RELEASE_DIR`` set to a folder of their own beside the layout runs in
``build/`` (``build/e2`` below)::

    D=EQUIV_RELEASE_DIR=build/e2
    make equiv-release LEVEL=mbf_partition EQUIV_RELEASE_BASE=10f20ff EQUIV_RELEASE_VALID=1 $D
    make equiv-release LEVEL=mbf_partition EQUIV_RELEASE_BASE=10f20ff EQUIV_RELEASE_VALID=1 EQUIV_RELEASE_MODE=replace $D
    make equiv-release LEVEL=mbf_partition EQUIV_RELEASE_BASE=10f20ff $D
    make equiv-release LEVEL=mbf_top EQUIV_RELEASE_BASE=10f20ff EQUIV_RELEASE_WALL=2400 $D
    make equiv-release LEVEL=mbf_top EQUIV_RELEASE_BASE=10f20ff EQUIV_RELEASE_BOX=mbf_partition $D
    make equiv-release-restart EQUIV_RELEASE_BASE=10f20ff $D

Results
=======

.. list-table::
   :header-rows: 1

   * - job
     - link
     - against release 1.2
   * - partition, bus outputs in their valid cycles
     - equivalent, 7 s
     - NOT equivalent at ``col_part_out[30]``, frame 54, 101 s
   * - the same, one way from any power-up (mode replace)
     - equivalent, 6 s
     - NOT equivalent at ``col_part_out[28]``, frame 49, 97 s
   * - partition, every output in every cycle
     - equivalent, 7 s
     - NOT equivalent at ``row_out[0]``, frame 16, 42 s
   * - top, partitions flat, every cycle
     - equivalent, 31 s
     - no answer in 1,880 s (no relation found between the registers)
   * - top, partitions boxed
     - equivalent, 3 s
     - equivalent, 3 s, which does not hold for the top (see below)

The old job is unchanged: release 1.2 against release 1.1
(``EQUIV_RELEASE_REVISED=10f20ff``, default base) is still equal, in 6 s.
The partition of release 1.3 is not equal to that of release 1.2, not even
in the valid cycles. The equivalence checker's witnesses are incomplete, so
the cause was found by reading the RTL and confirmed in simulation.

A word read before the ring starts
==================================

After a reset the phase ring is all zero, and the first ``fe_frame`` starts
it at bit 5, in cycle X - 11 of the first period (the same bit restarts it
whenever ``sync`` comes off the schedule). Bit 5 is the ready cycle (X - 3) of
the tile in slot 4, tile (1, 0), whose read of bank 1 falls in X - 5. So in
the ring's first cycle the fine delay of tile (1, 0) shifts its read-data
register into the window, although no read took place:

.. list-table::
   :header-rows: 1

   * - release
     - read-data register of bank 1 in the ring's first cycle
   * - 1.2 (loads in every cycle)
     - the bank's output, which is the last word read before the reset, or
       the content at power-up
   * - 1.3 (loads in X - 4, phase bit 4)
     - 0 from the reset, since bit 4 has not been high yet

The word stays in the window for three more periods as w1, w2 and w3. Every
fine code other than 0 interpolates with one of them, so the word reaches
the sums of periods 0 to 2 of the elements of tile (1, 0), in their valid
cycles. ``make equiv-release-restart`` shows it with
every element on its row bus at fine code 8, which takes w2 and so the read
of two periods before::

    session 0: 0 valid-cycle differences
    session 1 cycle 377: row_out xxxxxxxxxxXf80036bffa (new) xxxxxxxxxxXccafa1404a (base)
    session 1: 1 valid-cycle differences

Session 1 starts from a reset in mid-mission, when bank 1's output holds a
real sample, and period 1's ``row_out`` differs in rows 0 to 2. In session 0,
after power-up, those rows are unknown in both releases in the same cycles,
because the banks hold no written word yet, so the bench cannot tell them
apart there.

The specification does not define this word, because no read belongs to it,
and the testbench's model starts every window empty and counts such words as
unknown. Neither release breaks the specification, which is why both benches
pass. The releases still differ in mission mode: after every release of
``rst_n``, up to the first three outputs of an element of tile (1, 0) with a
fine code other than 0 can differ. At the top they would be outputs 0 to 2
on ``ch_data``. The flat top job gave no answer and did not show them.

Two fixes would make the releases equal: load bank 1's read-data register in
the cycle of ``fe_frame`` as well, or state in the specification that the
first three outputs after a reset are undefined for such elements and compare
them as such. With the first change applied to a copy, the partition job
found no difference but no proof either (1,251 s, run with an earlier form of
the wrapper that took the valid cycles from a copy of the ring, proved equal
to both releases' rings register by register).

Bad inputs
==========

Since release 1.3 already differs from 1.2, a patched copy that differs from
1.2 shows little. The patches were therefore also compared with the work
tree itself (``EQUIV_RELEASE_CHECK_BASE=.``). That needs the one-way mode,
because against a golden with the memory test the two-way job finds no
answer even for a design compared with itself (``10f20ff`` against
``10f20ff``, 274 s), while the work tree against itself is equal in 6 s in
mode replace::

    make equiv-release-check LEVEL=mbf_partition EQUIV_RELEASE_VALID=1 EQUIV_RELEASE_CHECK_BASE=. EQUIV_RELEASE_MODE=replace $D
    make equiv-release-check LEVEL=mbf_partition EQUIV_RELEASE_BASE=10f20ff EQUIV_RELEASE_VALID=1 $D
    make equiv-release-check LEVEL=mbf_top EQUIV_RELEASE_BASE=10f20ff $D

.. list-table::
   :header-rows: 1

   * - patch
     - compared with
     - must be
     - outcome
   * - ``mbf_partition.patch`` (bit 0 of ``col_end[3]`` inverted)
     - work tree
     - different
     - different at ``col_end[42]``, frame 16, 36 s
   * - ``mbf_partition.valid.row_late.patch`` (row stages of tile column 3
       load in X + 4)
     - work tree
     - different
     - different at ``row_out[0]``, frame 18, 39 s
   * - ``mbf_partition.idle.col_end_inverted.patch`` (``col_end`` inverted
       outside X + 3)
     - work tree
     - equal
     - equal, 7 s
   * - ``mbf_partition.patch``
     - ``10f20ff``
     - different
     - different at ``col_end[42]``, frame 24, 32 s
   * - ``mbf_partition.valid.row_late.patch``
     - ``10f20ff``
     - different
     - different at ``row_out[0]``, frame 26, 32 s
   * - ``mbf_partition.idle.col_end_inverted.patch``
     - ``10f20ff``
     - equal
     - different at ``col_part_out[30]``, frame 54, 87 s (the release's own
       difference), so this check fails
   * - ``mbf_top.patch`` (``ch_data[0]`` inverted in the output stage)
     - ``10f20ff``
     - different
     - different at ``ch_data[0]``, frame 4, 88 s

The sampling works both ways. The late row stage is caught in its valid
cycle, and the inverted ``col_end`` is not reported while it is sampled, but
is reported at once when every cycle is compared:

.. list-table::
   :header-rows: 1

   * - ``col_end`` inverted outside X + 3, against the work tree
     - outcome
   * - every output in every cycle
     - different at ``col_end[0]``, frame 1, 38 s
   * - bus outputs in their valid cycles
     - equal, 7 s

Boxing the partition
====================

The boxed top is equal in 3 s, since the RTL outside the partitions is the
same in both releases. That result does not hold for the top. A box gives
both releases the same partition outputs in every cycle, so it stands for a
partition that is equal in every cycle, and release 1.3's is not: its bus
outputs differ outside their valid cycles in every period, and inside them
after a start of the ring. A box that left the bus outputs free outside their
valid cycles would still need the partition proved equal in those cycles,
which it is not, and its inputs ``row_in``, ``col_part_in`` and
``col_fwd_in`` sampled as well, since they come from the neighbours' bus
outputs.

Open
====

- Release 1.3 differs from release 1.2 in the partition's valid cycles after
  every start of the phase ring, in sums that use a window entry that belongs
  to no read. The specification's Fine delay section now states that these
  sums are undefined, as the model has them, and the RTL is left as it is.
  The job compares every valid cycle, so it still reports the difference,
  and release 1.3 is not proved equal to release 1.2.
- Even without that word, no proof of the partition exists. The checker
  finds no relation between the registers of the two releases, because the
  stages of release 1.3 hold values that release 1.2 no longer has.
- The top has no answer, and no boxed job can stand in for it. At the top the
  evidence is the sign-off bench, whose 15 runs pass on release 1.3 against
  the reference model.
- The check with ``col_end`` inverted outside X + 3 fails against
  ``10f20ff`` and passes only against the work tree, for the reason above.
