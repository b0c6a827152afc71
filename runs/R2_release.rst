=====================
R2: release 1.1
=====================

Release 1.1 is the design of commit ``f03e475``; the commits after it add
this record, the report excerpts, the figures of ``runs/signoff.csv`` and
the README, and change no file that the build reads. Against release 1.0
(``e87ac9e``) the RTL, the constraints of the layout flow and the layouts
are unchanged. What changed:

- the reference model, which was wrong at an event-domain reset soon after
  a trigger (run M4, commit ``8fa29df``), with the new test
  ``reset_sweep``, the sweep's points at the end of ``resets`` and
  ``handshake`` (``01ec496``) and ``make sim-sweep`` in CI;
- the test ``swap_event_reset`` in the top's bench and the partition
  testbench of the forward registers as an extra bench of the partition's
  sign-off (run M3, ``2253c5a``, ``0d93368``, ``014be04``);
- the specification: ``clk_evt`` timed at 50 ns or slower only, the
  partition's functional sign-off holding ``scan_en`` low as the top's does
  (``constraints/mbf_partition.mission.sdc``), and the sizes from release
  1.0 (``1b58345``, ``9aa1347``);
- stand-alone hand-off SDCs, one for each mode and corner (run H1,
  ``b9ddcc9`` to ``1e28761``).

Commands and results
====================

A clean clone of ``f03e475``, with an empty ``build/`` and the lock beside
it, ran these one after the other on 15 cores:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 41.6 min
     - SIGNOFF PASS for the partition (29 checks) and the top (30); the
       floorplan and scan targets, the scan shift of all three chains, the
       four-state reset, flat timing in both modes at both corners and the
       clock report all PASS, each with its bad input caught
   * - ``signoff run signoff/mbf_partition.toml --release``
     - 9.0 min
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable)
   * - ``signoff run signoff/mbf_top.toml --release``
     - 11.2 min
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)
   * - ``make handoff HANDOFF_RUN=R2``
     - 1.7 min
     - 40 files and ``MANIFEST.txt``, which names run R2 and commit
       ``f03e475`` with the working tree dirty: ``runs/signoff.csv`` held
       the figures just recorded, committed afterwards
   * - ``make handoff-timing``
     - 1.7 min
     - PASS, 12 of 12 modes and corners within 1 ps of sign-off

The layouts are byte for byte those of release 1.0 (run R1):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``mbf_partition/8_final.def``
     - ``22614ada...``
   * - ``mbf_partition/8_final.gds``
     - ``cc3360c9...``
   * - ``mbf_top/8_final.def``
     - ``76b442b0...``
   * - ``mbf_top/8_final.gds``
     - ``9f8ab3ac...``

The recorded figures equal R1's but for two of the partition's:
``timed_endpoints`` 33,832 to 29,765 and ``exceptions`` 0 to 1, since its
functional mode now holds ``scan_en`` at 0 by case analysis and the scan
multiplexers' enable paths are no longer timed there. The worst slacks did
not move.

A miss on the way: a first try of this run (same commit, a build folder that
was lost afterwards) started both release runs at once. The top's then found
no ``build/signoff/mbf_partition/report.json``, which the partition's run
had emptied, and failed its power, drop, DRC, LVS, levels and record checks.
Run alone, after the partition's, it passed. The top's release run needs the
partition's finished report, so the two run one after the other.

Slack
=====

.. list-table:: Sign-off worst slack in ns, and the hand-off folder timed
   alone (``make handoff-timing``)
   :header-rows: 1

   * - level
     - mode, corner
     - setup
     - hand-off
     - hold
     - hand-off
   * - mbf_partition
     - func, slow
     - +0.0939 (recovery, ``rst_n``)
     - +0.0936
     - +0.1951
     - +0.1954
   * - mbf_partition
     - func, typ
     - +0.4093
     - +0.4093
     - +0.1096
     - +0.1093
   * - mbf_partition
     - func, fast
     - +0.5268
     - +0.5270
     - +0.0499
     - +0.0499
   * - mbf_partition
     - shift, slow
     - +16.1148 (``scan_en``)
     - +16.1144
     - +0.1951
     - +0.1954
   * - mbf_partition
     - shift, typ
     - +17.1209
     - +17.1209
     - +0.1096
     - +0.1093
   * - mbf_partition
     - shift, fast
     - +17.7063
     - +17.7061
     - +0.0499
     - +0.0499
   * - mbf_top
     - func, slow
     - +0.1129 (``ahb_hwrite`` to the event map)
     - +0.1129
     - +0.2770
     - +0.2770
   * - mbf_top
     - func, typ
     - +1.4778
     - +1.4776
     - +0.1540
     - +0.1540
   * - mbf_top
     - func, fast
     - +1.9605
     - +1.9601
     - +0.0819
     - +0.0819
   * - mbf_top
     - shift, slow
     - +4.7569
     - +4.7569
     - +0.2770
     - +0.2770
   * - mbf_top
     - shift, typ
     - +6.5661
     - +6.5661
     - +0.1539
     - +0.1539
   * - mbf_top
     - shift, fast
     - +7.0700
     - +7.0700
     - +0.0819
     - +0.0819

Every hand-off row is within 0.4 ps of sign-off's (tolerance 1 ps), as in
run H1. Setup covers recovery and hold covers removal. The timing views of
the partition that the top reads were written one corner a session; the
clock-to-output of ``row_fwd_out[0]`` is 2.196 ns slow, 1.364 ns typical and
0.902 ns fast.

Flat timing across the hierarchy (sign-off's parasitics, every partition
read by its own path) passed in both modes at both corners: setup +0.134 ns
and hold +0.277 ns (func, slow), setup +1.950 ns and hold +0.076 ns (func,
fast), setup +4.778 and +7.070 ns in the shift mode; at the slow corner,
row ends between partitions +1.235 ns setup and +0.849 ns hold, column joins
+2.165 ns and +0.826 ns, bus ends to the crossbar +5.777 ns and +0.488 ns.
The clock report put the partitions' registers 0.012 to 0.043 ns ahead of
the top's mean at the slow corner and 0.003 to 0.016 ns behind it at the
fast corner, with 0.028 ns of skew between partitions that exchange sums at
most (limit 0.15 ns).

Other figures
=============

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - DRC, LVS
     - 0 in the whole run, the kit's extra rules included; 0 of 590 rules in the release run; clean
     - 0 (590 rules in both runs), clean
   * - static drop VDD / VSS (limit)
     - 0.044% / 0.036% (2%)
     - 0.057% / 0.064% (1%)
   * - power on the workload, typical
     - 30.02 mW
     - 131.94 mW (121.10 mW in the SRAMs)
   * - synthesized cells
     - 17,881
     - 7,252 (78,776 over all levels)
   * - placed cell area
     - 447,150 um2
     - 282,644 um2
   * - coverage
     - lines and branches 100%
     - lines 100%, branches 98.9%
   * - release draws, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

Mutant survivors of the release draws: at the top 13 and 30 (all) and 101
(control); in the partition 18 and 25 (all), 101 and 103 (control). Top 93,
a survivor of R1, is now caught by ``swap_event_reset``, which raised the
top's control draw from 18 to 19 of 20. Partition 101 and 103 are caught by
the partition testbench, an extra bench that a release draw does not count
(run M3). The others rest on reasoning (run M3).

Not run at block level: the kit's density rules, its extra DRC rules at the
top, and a drop analysis with the chip's grid.
