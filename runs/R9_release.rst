===============
R9: release 2.2
===============

Release 2.2 is the design of commit ``852fe1d``: the event interface's
ready flag after a short event-domain reset (run M7), the repair stage's
hold floor after its reroute (run T17), the documents' statement of which
edge takes a trigger after a short reset, and a README that says the design
is not signed off while the utilization target is missed. The commits after
it change only documents, run records, pictures and report excerpts, and
``runs/signoff.csv``, which takes the figures that the whole runs recorded;
no other file that synthesis, layout or sign-off reads.

Commands and results
====================

A clean clone at ``852fe1d``, with an empty ``build/`` and the lock beside
it, ran these on 15 cores, and CI's own command ran on a second clone of the
same commit beside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - about 53 min
     - SIGNOFF PASS for all four configurations: the partition (29 checks)
       and the top (30) at 8.0 ns, the partition (29) and the top (30) at
       7.0 ns; the floorplan and scan targets (utilization OPEN under its
       ``tb/pending`` row), the scan shift, the four-state reset, flat timing
       at both periods in both modes at both corners and the clock report
       all PASS
   * - ``signoff run signoff/NAME.toml --release -j 3 --out
       build/signoff/NAME.release`` for the four configurations, side by side
     - about 14 min (partitions) and 17 min (tops)
     - SIGNOFF PASS: the partitions 30 checks each (frozen, rebuilt, levels
       and faults not applicable), the tops 31 checks each (frozen, rebuilt
       and faults not applicable)
   * - ``make test-power-grades``
     - about 23 min
     - power, drop and (partition) LVS PASS on the mission workload and on
       the memory test at both levels and both grades
   * - ``make handoff handoff-timing``, and with ``HANDOFF_GRADE=grade_143``
     - about 5 min each
     - hand-off timing PASS, 12 of 12 rows within the tolerance at each grade
   * - ``flow/lef_compare.py`` on each level's abstract against release
       2.1's (``2cd2f9e`` built again in a clone, whose top DEF was R8's
       ``21de788c``)
     - 1 s
     - both SAME: 1221.12 x 918.54 um with 977 pins, 3042.24 x 2007.18 um
       with 432 pins
   * - ``.ci/run`` (``make test``) with an empty ``HOME``
     - 13 min 49 s
     - 28 of 28 steps passed

The layouts equal the development build's to the byte: partition DEF
``830bca13`` (releases 2.0 and 2.1), top ``3f2310d3`` (run T17).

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
     - +0.585 / +0.354
     - +1.421 / +0.205
     - +1.853 / +0.105
   * - top, 7.0 ns
     - +0.085 / +0.354
     - +1.071 / +0.205
     - +1.503 / +0.105
   * - flat, 8.0 ns
     - +0.659 / +0.249
     - not run
     - +1.855 / +0.082
   * - flat, 7.0 ns
     - +0.110 / +0.249
     - not run
     - +1.505 / +0.082

The top's worst setup path at 7.0 ns runs from ``ahb_hsel`` to
``u_sequencer.fetch_active_q`` (+0.085 ns against the views; +0.159 ns in
flat timing, where the event banks' read data into the AHB-Lite read
register is worst at +0.110 ns). Shift-mode setup slack is +16.594 ns at
the partition and +4.685 (8.0 ns) and +3.185 ns (7.0 ns) at the top. The
skew of mean arrivals between partitions that exchange sums is 0.006 ns at
most. The top's cell area is 378,244 um2 (release 2.1: 366,148 um2): this
netlist started the repair stage at -0.368 ns of setup at 7.0 ns on the
routed wires, and the repairs added buffers (run T17).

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
     - 114.12 mW
     - 210.47 mW
     - 130.61 mW
     - 240.54 mW
   * - top drop
     - 0.052%
     - 0.069%
     - 0.059%
     - 0.079%

Release 2.1's top had 113.96 mW (8.0 ns) and 130.40 mW (7.0 ns) on the
mission workload, and a drop of 0.069% (8.0 ns) and 0.079% (7.0 ns) in both
workloads; here the mission workload's drop is lower and the memory test's
the same.

Mutant survivors, the same at both grades and the same as run R8's: in the
partition 8, 91 and 107 (the read-data gates); at the top 17
(``u_request_reset``'s bypass, equivalent in mission mode by reasoning) and
23 (caught by the fault bench).

Of the testbench's SWAPPED bad inputs, only ``guard_ready_toggle``, whose
patch was ported to the new line, was run again at this RTL (``bash
tests/mutants/swapped.sh guard_ready_toggle``: caught, 176 s); the other 15
were last run at ``2cd2f9e``.

Not run in this release: the kit's extra DRC rules (run R7 passed them on
the same partition layout and release 2.0's top), the power of
``dut.u_part_nw`` alone, and ``make handoff-lef-compare`` on hand-off
folders (the abstracts were compared directly).
