===============
R8: release 2.1
===============

Release 2.1 is the design of commit ``2cd2f9e``: the event interface's slot
and its reset paths (run M6), the route stage's held diodes (run T16), the
partition's utilization checked against 62% and listed as missed, and the
documents' corrections. The commits after it change only documents, run
records, pictures and report excerpts, and ``runs/signoff.csv``, which
takes the figures that the whole runs recorded; no other file that
synthesis, layout or sign-off reads.

Commands and results
====================

A clean clone at ``2cd2f9e``, with an empty ``build/`` and the lock beside
it, ran these on 15 cores, and CI's own command ran on a second clone of the
same commit beside the layout:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - about 1 h 25 min
     - SIGNOFF PASS for all four configurations: the partition (29 checks)
       and the top (30) at 8.0 ns, the partition (29) and the top (30) at
       7.0 ns; the floorplan and scan targets (utilization OPEN under its
       ``tb/pending`` row), the scan shift, the four-state reset, flat timing
       at both periods in both modes at both corners and the clock report
       all PASS
   * - ``signoff run signoff/NAME.toml --release`` for the four
       configurations, side by side at ``-j 3``
     - about 25 to 30 min
     - SIGNOFF PASS: the partitions 30 checks each (frozen, rebuilt, levels
       and faults not applicable), the tops 31 checks each (frozen, rebuilt
       and faults not applicable)
   * - ``make test-power-grades``
     - about 30 min
     - power, drop and (partition) LVS PASS on the mission workload and on
       the memory test at both levels and both grades
   * - ``make handoff handoff-timing``, and with ``HANDOFF_GRADE=grade_143``
     - about 5 min each
     - hand-off timing PASS, 12 of 12 rows within the tolerance at each grade
   * - ``flow/lef_compare.py`` on each level's abstract against release
       2.0's (``v2.0`` built again in a worktree)
     - 1 s
     - both SAME: 1221.12 x 918.54 um with 977 pins, 3042.24 x 2007.18 um
       with 432 pins
   * - ``.ci/run`` (``make test``) with an empty ``HOME``
     - 10 min 57 s
     - 28 of 28 steps passed

A first release attempt, from a clean clone at ``57d0393``, was stopped
during its whole runs: CI's clone of the same commit failed ``design`` in
``check-design-top`` and ``check-design-grade`` with ``fail bench/runs: 15
runs (at most 12)``, since the three new reset cases had been added to the
bench lists as runs of their own. They now run inside ``handshake``
(``cff12e5``), and both top configurations keep 12 runs. That attempt's
layout was the same as this one's.

The layouts equal the development build's to the byte: partition DEF
``830bca13`` (release 2.0's), top ``21de788c``.

Figures
=======

.. list-table:: Slack (setup / hold, ns)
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
     - +0.691 / +0.348
     - +1.440 / +0.205
     - +1.847 / +0.107
   * - top, 7.0 ns
     - +0.191 / +0.348
     - +1.090 / +0.205
     - +1.497 / +0.107
   * - flat, 8.0 ns
     - +0.725 / +0.249
     - not run
     - +1.854 / +0.082
   * - flat, 7.0 ns
     - +0.177 / +0.249
     - not run
     - +1.504 / +0.082

Shift-mode setup slack is +16.594 ns at the partition and +5.827 (8.0 ns)
and +4.327 ns (7.0 ns) at the top. The skew of mean arrivals between
partitions that exchange sums is 0.027 ns at most. The top's cell area is
366,148 um2 (release 2.0: 366,806 um2).

.. list-table:: Power and drop at the typical corner
   :header-rows: 1

   * - run
     - mission, 8.0 ns
     - memory test, 8.0 ns
     - mission, 7.0 ns
     - memory test, 7.0 ns
   * - partition power
     - 25.35 mW
     - 41.93 mW
     - 29.02 mW
     - 47.93 mW
   * - partition drop
     - 0.086%
     - 0.086%
     - 0.099%
     - 0.099%
   * - top power (sign-off's top run)
     - 113.96 mW
     - 210.12 mW
     - 130.40 mW
     - 240.13 mW
   * - top drop
     - 0.069%
     - 0.069%
     - 0.079%
     - 0.079%

Mutant survivors, the same at both grades: in the partition 8, 91 and 107
(the read-data gates, as in run R7); at the top 17 (``u_request_reset``'s
bypass, equivalent in mission mode by reasoning: ``start`` also needs
``fabric_reset_n`` and ``event_run``, which release no earlier) and 23
(caught by the fault bench). The top's mutant 97 of a development draw is
killed by ``swap_event_reset`` since ``a589a4a`` (run M6).

Not run in this release: the kit's extra DRC rules (run R7 passed them on
the same partition layout and release 2.0's top), the power of
``dut.u_part_nw`` alone, and ``make handoff-lef-compare`` on hand-off
folders (the abstracts were compared directly).
