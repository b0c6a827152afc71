===============
R5: release 1.4
===============

Release 1.4 is the design of commit ``9f84ddd``. The commits after it add
this record, the report excerpts, the figures of ``runs/signoff.csv``, the
pictures and the documents, and change no file that synthesis, layout or
sign-off reads. Against release 1.3 (``49fdf8f``) it changes only the top's
floorplan: the die is 3042.24 x 2007.18 um (1.516:1) instead of 3042.24 x
1906.38 um (1.596:1), the margins hold the front-end port buffers beside the
partitions' pins and are blocked to placement elsewhere, and the route
stages report the front-end and event-bank groups (run T15). ``git diff
49fdf8f 9f84ddd -- rtl/`` is empty. The sign-off bench gained checks (an
AHB-Lite probe of every unmapped word, each reset alone in mid-traffic) and
CI runs its steps side by side.

Commands and results
====================

A clean clone at ``9f84ddd``, with an empty ``build/`` and the lock beside
it, ran these on 15 cores. The release runs, ``make test-power`` and the west
instance's power runs went side by side after ``make signoff``, and CI's own
command ran on a second clone of the same commit beside the hand-off and the
extra DRC rules:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 59 min
     - SIGNOFF PASS for the partition (29 checks) and the top (30); the
       floorplan and scan targets (the top's outline now PASS at 1.5157:1,
       the margins' keep-outs PASS), the scan shift of all three chains, the
       four-state reset, flat timing in both modes at both corners and the
       clock report all PASS, each with its bad input caught
   * - ``signoff run signoff/mbf_partition.toml --release``
     - 11 min
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable)
   * - ``signoff run signoff/mbf_top.toml --release``
     - 12 min
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)
   * - ``make test-power``
     - 22 min
     - power, drop and (partition) LVS PASS on the mission workload and on
       the memory test at both levels
   * - power of ``dut.u_part_nw`` (a copy of the partition's configuration
       with that instance), both workloads
     - 12 min
     - PASS, 25.041 and 41.797 mW
   * - ``make handoff``
     - 2 min
     - 40 files and ``MANIFEST.txt``
   * - ``make handoff-timing``
     - 2 min
     - PASS, 12 of 12 modes and corners within 1 ps of sign-off
   * - ``make handoff-lef-compare HANDOFF_BASE=`` release 1.3's hand-off (run R4) ``HANDOFF_LEF_MOVES=mbf_top``
     - 1 s
     - partition LEF SAME (size, 977 pins, directions and pin shapes equal); top LEF MOVED (the same 432 pins, layers and shapes, each signal pin on its edge in its order); a copy with one pin shape moved by a track and a copy of the top with two pins swapped are found
   * - ``make extra-drc EXTRA_DRC_LEVELS=mbf_top``
     - 20 min
     - drc PASS on the top with the kit's extra rules, 0 violations (the partition's layout is run R4's, whose extra-rule run found none)
   * - ``.ci/run`` (``make test``) with an empty ``HOME``
     - 19 min
     - 22 of 22 steps passed (18 min 49 s), the load average 3.8 at the start and the extra DRC run beside it

The first attempt, at commit ``47f81ab``, filled the margins' rows after
placement and blocked them again. Its partition passed its whole run, and
the top's whole run failed the placement check::

    FAIL  placement    2 of 3 items passed, 26 s
            fail legal: check_placement: placed in rows (20371): FILLER_0_0, FILLER_0_1000 and 20369 more

Sign-off counts a cell inside a placement blockage as illegal, so commit
``9f84ddd`` leaves those rows empty. That attempt also ran from a folder
without the lock beside it, where the lock check is not applicable.

The partition's layout is run R4's to the byte (DEF md5 ``c45fc690``), and
the top's is the development build's of run T15 (DEF md5 ``2c48c8a4``,
before the margins' fill was taken out again, and the same from global
placement to routing).

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (R4)
     - release 1.4 (R5)
   * - die
     - 3042.24 x 1906.38 um, 5.800 mm2, 1.596:1
     - 3042.24 x 2007.18 um, 6.106 mm2, 1.516:1
   * - margins (north and south)
     - 19.74 um
     - 70.14 um, blocked to placement beyond the two port-buffer rows
   * - partitions' lower-left corners
     - SW and SE at y = 19.74, NW and NE at y = 968.10 um
     - SW and SE at y = 70.14, NW and NE at y = 1018.50 um
   * - gap between the north and south event banks
     - 326.84 um, centred 1.51 um below the centre channel's middle
     - 326.84 um, centred 1.01 um above it
   * - channels
     - 29.76 and 29.82 um
     - 29.76 and 29.82 um
   * - top cells placed (antenna diodes apart)
     - 17,222
     - 18,049
   * - wire length at the top
     - 1.962 m
     - 2.007 m

The hand-off abstract of the top against run R4's, from ``make
handoff-lef-compare``::

    mbf_top: 3042.24 x 1906.38 um, 432 pins with 713 shapes against mbf_top: 3042.24 x 2007.18 um, 432 pins
      east: 1 pins moved by (+0.000, +49.980) um (ch_data[28])
      east: 56 pins moved by (+0.000, +50.400) um (ch_data[0], ch_data[10], ch_data[11], ...)
      north: 130 pins moved by (+0.000, +100.800) um (fe_ne_data[0], fe_ne_data[10], fe_ne_data[11], ...)
      south: 130 pins moved by (+0.000, +0.000) um (fe_se_data[0], fe_se_data[10], fe_se_data[11], ...)
      west: 27 pins moved by (+0.000, +49.980) um (ahb_haddr[2], ahb_haddr[8], ahb_hrdata[12], ...)
      west: 81 pins moved by (+0.000, +50.400) um (ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ...)
      west: 5 pins moved by (+0.000, +50.820) um (ahb_hwdata[18], ahb_hwdata[29], ahb_hwdata[4], ...)
      supply VDD: 140 shapes against 147
      supply VSS: 143 shapes against 150
    LEF MOVED: same pins, layers and shapes, each signal pin on its edge in its order

The west and east pins follow the die's half height (50.40 um) and snap to
the 0.42 um tracks, so some move by one track more or less. No pin moves
along the north or south edge.

Timing
======

.. list-table:: Worst slack, setup / hold (ns)
   :header-rows: 1

   * - level, mode
     - slow
     - typical
     - fast
   * - partition, func
     - +0.116 / +0.189
     - +0.362 / +0.109
     - +0.490 / +0.053
   * - partition, shift
     - +16.128 / +0.189
     - +17.127 / +0.109
     - +17.687 / +0.053
   * - top, func
     - +0.079 / +0.300
     - +1.273 / +0.175
     - +1.728 / +0.099
   * - top, shift
     - +4.784 / +0.300
     - +6.493 / +0.175
     - +7.029 / +0.099
   * - flat, func
     - +0.079 / +0.257
     -
     - +1.750 / +0.077
   * - flat, shift
     - +4.858 / +0.257
     -
     - +7.029 / +0.077

The top's worst setup path is the recovery of ``u_mbist.word_q`` from the
retimed fabric reset (+0.079 ns at the slow corner, +0.174 ns in R4). The
pair skew of the partitions that exchange sums is 0.040 ns (NW and NE) and
0.041 ns (SW and SE), and the partitions' mean arrivals lie 0.067 to
0.108 ns ahead of the top's own at the slow corner.

.. list-table:: Front-end and event-bank paths, flat, before (F4) and after (R5), slack in ns
   :header-rows: 1

   * - group
     - R4, setup slow
     - R5, setup slow
     - R4, hold fast
     - R5, hold fast
   * - ``fe_nw_data`` in
     - +0.486
     - +0.473
     - +0.156
     - +0.174
   * - ``fe_ne_data`` in
     - +0.457
     - +0.508
     - +0.172
     - +0.167
   * - ``fe_sw_data`` in
     - +0.484
     - +0.473
     - +0.157
     - +0.173
   * - ``fe_se_data`` in
     - +0.454
     - +0.507
     - +0.175
     - +0.167
   * - NW gain and frame out
     - +0.706
     - +0.504
     - +0.530
     - +0.474
   * - NE gain and frame out
     - +0.618
     - +0.565
     - +0.410
     - +0.464
   * - SW gain and frame out
     - +0.709
     - +0.503
     - +0.529
     - +0.474
   * - SE gain and frame out
     - +0.620
     - +0.563
     - +0.409
     - +0.464
   * - event banks' address phase
     - +0.238
     - +0.262
     - +0.115
     - +0.089
   * - read data to the AHB-Lite read-data register
     - +0.531
     - +0.150
     - +2.000
     - +2.004
   * - read data to the preload
     - +0.656
     - +0.506
     - +1.953
     - +1.952
   * - NE and SE bus ends to the crossbar
     - +5.140 / +5.166
     - +5.085 / +5.092
     - +0.265 / +0.337
     - +0.393 / +0.385
   * - worst ``A_DOUT`` load (limit 64 fF)
     - 41.08 fF (slow)
     - 52.85 fF (slow)
     -
     -

The top's share of a front-end input grew from 0.113 to 0.135 ns at the slow
corner, by the 50 um of extra port wire. The outputs' top share on their
worst setup path is now 0.31 to 0.41 ns in every quadrant, where release
1.3's NE and SE outputs carried two delay cells (1.36 ns). The read data to
the AHB-Lite read-data register lost 0.38 ns and keeps +0.150 ns, and the
worst ``A_DOUT`` net is 11.8 fF longer and keeps 11.2 fF under its limit. The
event banks themselves sit where they did about the centre channel, so
these are placement differences of the west strip's logic, not longer
distances to the banks.

Power and drop
==============

Every figure is sign-off's at the typical corner. The partition runs take
their activity from ``dut.u_part_ne``, the NW figures from a copy with
``dut.u_part_nw``. The die counts two west runs, two east runs and the top's
own power, the top's ``power_mw`` less four times the partition run it
counted.

.. list-table:: Mission workload (mW)
   :header-rows: 1

   * - part
     - release 1.3 (R4)
     - release 1.4 (R5)
     - change
   * - NW partition
     - 25.041
     - 25.041
     - 0
   * - NE partition
     - 25.739
     - 25.739
     - 0
   * - the top's own
     - 12.600
     - 12.815
     - +1.7%
   * - die (2 NW + 2 NE + top)
     - 114.159
     - 114.374
     - +0.19%
   * - sign-off's ``power_mw`` at the top, every copy as NE
     - 115.554
     - 115.769
     - +0.19%

The die stays within 1% of release 1.3's. The partitions are the same
layout with the same bench activity. The top's own power grows by 0.215 mW
with its wires (2.007 m against 1.962 m) and its cells (366,627 um2 against
362,285 um2, 827 more placed, most of them hold buffers of the route
stage). On the memory test the top reads 209.03 mW against 208.96 mW and the
partitions 41.797 mW, as in R4.

.. list-table:: Static drop, VDD / VSS (% of 1.2 V)
   :header-rows: 1

   * - level, workload
     - limit
     - R4
     - R5
   * - partition, mission
     - 2
     - 0.085 / 0.083
     - 0.085 / 0.083
   * - partition, memory test
     - 2
     - 0.085 / 0.083
     - 0.085 / 0.083
   * - top, mission
     - 1
     - 0.043 / 0.044
     - 0.050 / 0.041
   * - top, memory test
     - 1
     - 0.047 / 0.052
     - 0.053 / 0.060

Mutants
=======

Both levels caught 28 of 30 of the draw over all mutants. Of the control
draw the partition caught 18 of 20 and the top 19 of 20 (18 in R4):

- Partition: survivors 0, 8, 91 and 106, as in R4 (a fine-delay window
  without reset, whose entries reach only undefined sums; a read-data gate
  held open, caught by ``make sim-gates``).
- Top 23 (``check_element_q`` bit 3 stuck at 0): caught by the fault bench.
- Top 29 (``A_BIST_EN`` at the trail's first cycle): caught by the
  enable-window assertion in the ``mbist`` run.
- Top 91, the AHB-Lite slave's register decode stuck open above the last
  register, is now caught by the ``ahb`` run's probe of every unmapped word
  (``cycle 1863 ahb_hrdata: expected 0, got 8``).
- Top 111, ``u_event_interface.u_acknowledge_sync.q`` never reset, still
  survives. Only ``rst_evt_n`` resets that synchronizer. The mutant differs
  from the design only from an assertion of ``rst_evt_n`` to the next
  ``clk_evt`` edge, and at that edge both of the interface's ``clk_evt``
  reset synchronizers still hold their outputs low, whatever the reset's
  length or the clock ratio (specification, Clock ratio and Resets), so the
  request, held and ready registers stay in reset and the mutant's ``q``
  loads the cleared ``stage``. In the ``resets`` run (clk 8 ns, clk_evt
  50 ns) the swap's acknowledge reaches ``q`` at the second edge after the
  request, ``rst_evt_n`` falls 2 ns after the third, and from the fourth edge
  on both designs hold the same state. ``tests/mutants/equiv_111/run.sh``
  proves the mutant equal to the design at the event interface's ports with
  ``scan_mode`` at 0, both clocks, both resets and every input free, and
  finds the difference when ``scan_mode`` is free, where the reset
  synchronizers are bypassed. No mission or test mode drives that case.

The sign-off bench's diff against ``49fdf8f`` is ``tb/mbf_tb.sv`` (318 lines
added, 6 moved into an ``else``): the ``ahb`` run ends with a write and a
read of every word from 0x2018 to 0x3FFC, checking that reads return 0 and
that STATUS, the five test registers and the map's written words stay as
they were, and the ``resets`` and ``handshake`` runs end with ``rst_n``
alone twice and ``rst_evt_n`` alone three times in mid-traffic, with a
swap's acknowledge high, transfers and triggers offered through the reset
and an access in the first cycle after it. Each new check fails on one of
the bad inputs in ``tests/mutants/mbf_top_check_*.patch``. The bench took
131 s in sign-off against 102 s before, and the top's mutant runs 748 s.

Not checked
===========

- The kit's density rules were not run.
- The transfer in the cycle in which ``rst_n`` is released is not tried by
  the bench, since the specification does not define it.
