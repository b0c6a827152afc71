=====================
R3: release 1.2
=====================

Release 1.2 is the design of commit ``10f20ff``. The commits after it add
this record, the report excerpts, the figures of ``runs/signoff.csv``, the
documents, survivor patches, the fault bench's patch option, the
release-comparison script (run E1) and the plusargs form of ``make
test-power``'s workload (``50129a3``), and change no file that synthesis,
layout or sign-off reads. Against
release 1.1 (``f03e475``) it adds the memory test of all 20 memories: the
RTL of the five controllers and the test registers, the testbench's runs
``mbist``, ``mbist_mission`` and ``mbist_reset``, the fault bench (run B1),
the outlines derived again (run T13) and ``make test-power``.

Commands and results
====================

A clean clone, with an empty ``build/`` and the lock beside it, ran these
on 15 cores. The power runs went beside the release runs, which they do not
read:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 61.9 min
     - SIGNOFF PASS for the partition (29 checks) and the top (30); the
       floorplan and scan targets (the top's aspect printed as OPEN), the
       scan shift of all three chains, the four-state reset, flat timing in
       both modes at both corners and the clock report all PASS, each with
       its bad input caught
   * - ``signoff run signoff/mbf_partition.toml --release``
     - 10.2 min
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable)
   * - ``signoff run signoff/mbf_top.toml --release``
     - 16.8 min
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)
   * - ``make test-power``
     - 14.9 min
     - stopped: the partition's mission run passed (power, drop, LVS), and
       sign-off refused the memory test's workload ``test=mbist``, which no
       run of the bench is named; commit ``50129a3`` gives it as plusargs
   * - the target's two memory-test runs, as ``50129a3`` has them
     - 11.9 min
     - the partition (power, drop, LVS) and the top (power, drop) PASS; the
       mission figures beside them are those of the release runs
   * - ``make handoff HANDOFF_RUN=R3``
     - 2.7 min
     - 40 files and ``MANIFEST.txt``
   * - ``make handoff-timing``
     - 2.0 min
     - PASS, 12 of 12 modes and corners within 1 ps of sign-off

The first attempt, at commit ``94eee54``, failed at the top on mutants: 24
of 30 caught (bar 85%). The top's ``mbist`` run swept every bit of the
compare and first-bit encoder of the event map's controller alone, so four
survivors sat in the partitions' encoders (20 and 21 in SW, 22 and 28 in
NW). Commit ``10f20ff`` sweeps all five controllers in that run
(``+bist_controllers=1f``, 20 s on RTL), and the second attempt caught 28 of
30. Everything else of the first attempt passed, the partition's whole run
included, on layouts equal to the second's.

Layouts
=======

The layouts were built twice from clean clones, at ``94eee54`` and at
``10f20ff``, and are the same byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``mbf_partition/8_final.def``
     - ``5558cbfb...``
   * - ``mbf_partition/8_final.gds``
     - ``1937f77c...``
   * - ``mbf_top/8_final.def``
     - ``08ad1c5c...``
   * - ``mbf_top/8_final.gds``
     - ``8b366145...``

Worst slack from sign-off (ns)
==============================

.. list-table::
   :header-rows: 1

   * - level
     - mode, corner
     - setup
     - hold
   * - partition
     - func, slow
     - +0.092
     - +0.179
   * - partition
     - func, typ
     - +0.384
     - +0.098
   * - partition
     - func, fast
     - +0.500
     - +0.057
   * - partition
     - shift, slow
     - +16.184
     - +0.179
   * - partition
     - shift, typ
     - +17.176
     - +0.098
   * - partition
     - shift, fast
     - +17.739
     - +0.057
   * - top
     - func, slow
     - +0.324
     - +0.290
   * - top
     - func, typ
     - +1.403
     - +0.161
   * - top
     - func, fast
     - +1.796
     - +0.074
   * - top
     - shift, slow
     - +5.171
     - +0.290
   * - top
     - shift, typ
     - +6.285
     - +0.161
   * - top
     - shift, fast
     - +6.892
     - +0.074

Flat timing across the hierarchy: func slow +0.230 setup and +0.285 hold,
func fast +1.810 and +0.074; shift passes at both corners. The partitions'
mean clock arrivals are 0.003 to 0.024 ns behind the top's own registers at
the slow corner, and the pair skew is 0.018 ns at most (limit 0.15 ns).

Power and drop, mission and memory test
=======================================

.. list-table:: Power at the typical corner and static drop (R3)
   :header-rows: 1

   * - level
     - workload
     - power (mW)
     - in the SRAMs and partitions (mW)
     - drop VDD
     - drop VSS
     - limit
   * - partition
     - mission
     - 31.15
     - 14.06
     - 0.038%
     - 0.035%
     - 2%
   * - partition
     - memory test
     - 47.30
     - 30.78
     - 0.037%
     - 0.034%
     - 2%
   * - top
     - mission
     - 137.36
     - 124.88
     - 0.045%
     - 0.052%
     - 1%
   * - top
     - memory test
     - 231.17
     - 217.30
     - 0.061%
     - 0.057%
     - 1%

The mission workload is the sustained window of ``test=workload`` (4,240 to
31,416 ns), and the memory test the window of the first test of ``mbist``,
all 20 memories accessed in every cycle (640 to 62,504 ns). At the top each
partition counts with its own run of the same workload. The test draws 1.7
times the mission's power at the top, and its drop stays far inside both
limits, so neither the grid nor the test's schedule needed a change.

Mutant survivors
================

At the top 28 of 30 were caught and 18 of 20 in control; in the partition 28
of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - level and draw
     - mutant
     - outcome
   * - top, 16
     - ``u_part_se.u_row_forward_gate.enable`` inverted
     - caught by the partition testbench's forward test: ``make sim-mutant
       MUTANT=mbf_top_16 BENCH=mbf_partition_tb PLUSARGS="+test=forward
       +period_ns=8"``, an extra bench that a release draw does not count;
       the change of release 1.0's partition survivors 101 and 103 (run M3)
   * - top, 23
     - bit 3 of the element in the top controller's compare pipeline stuck
       at 0
     - caught by the fault bench, ``FAULT_PATCH=tests/mutants/mbf_top_23.patch
       bash tests/faults/run.sh full``: 8 runs give a wrong first failure,
       all in elements 8 and 9; every fail-path check of the sign-off bench
       fails first in element 1
   * - top, 91 (control)
     - the test registers' upper address bound stuck at 1
     - missed by the ahb run, which probes only 0x2018 of the words just
       above the registers; a run that writes and reads every word from
       0x2018 to 0x205C catches it (patch ``mbf_top_91``), but that bench is
       not in release 1.2
   * - top, 111 (control)
     - the acknowledge synchronizer's second stage without reset
     - reasoning, not proved: the stage takes the first stage's reset value
       at the first ``clk_evt`` edge in reset, and the event side first
       samples it at the third edge after ``rst_evt_n`` is released
       (specification, Clock ratio), so its unreset value is never acted on
   * - partition, 0 and 31
     - ``history`` of a fine delay and ``u_config.fine`` without reset
     - reasoning, as for release 1.1's 18 and 25 (run M3): both are
       overwritten before any output uses them

Not run or not met
==================

- The top's aspect is 1.596:1 against about 3:2, outside the floorplan
  check's band of 1.425 to 1.575, and stands in ``signoff/pending`` as
  ``outline_aspect`` (run T13). The check prints it as OPEN.
- The kit's density rules were not run, nor the extra DRC rules at the top.
- The drop figures use ideal supplies at each block's own pins.
- CI's command on a clean clone of ``97814e3``, which differs from
  ``10f20ff`` only in the top's ``mbist`` sweep, passed 12 of 13 steps and
  failed the source checks on the top's mutants, as the first attempt did.
  On a clean clone of ``10f20ff`` it passed 13 of 13 steps in 46 minutes,
  beside the release runs on the same 15 cores.
- The top's RTL gave no answer against release 1.1's from the equivalence
  checker (run E1); the partition's proves equal.
