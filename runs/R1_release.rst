=====================
R1: release 1.0
=====================

Release 1.0 is commit ``e87ac9e``. A clean clone of it, with an empty
``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` (31.7 minutes on 15
cores): synthesis and equivalence of both levels, both layouts to GDS, the
whole sign-off run of the partition and then of the top, and the project's
own checks (floorplan and scan targets, scan shift, four-state reset, flat
timing and the clock report). Both sign-off runs gave SIGNOFF PASS, and every
own check passed. The layouts are byte for byte those of the working build
and of a CI clone at the same commit:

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

Then ``signoff run signoff/NAME.toml --release`` ran at each level on those
layouts (10 minutes, both at once): SIGNOFF PASS for the partition with 30
checks and for the top with 31 (frozen, rebuilt and faults not applicable),
the record check now comparing each figure with the one just recorded.
Last, ``make handoff HANDOFF_RUN=R1`` wrote the hand-off of both levels (35
files and ``MANIFEST.txt``, which names run R1 and commit ``e87ac9e`` with
the working tree dirty: ``runs/signoff.csv`` held the figures just
recorded, which were committed afterwards).

Mutant survivors, within the bars: at the top, 30 (the crossbar's west-row
strobe a cycle late, which changes nothing, since the forward registers hold
the west rows for eight cycles), 101 (the acknowledge synchronizer without
its reset, equivalent while ``scan_mode`` is 0, run M2), 13 (the SE
partition's row forward gate enable inverted) and 93 (the sequencer's
``take_swap`` inverted at the next-event register); in the partition 18 and
25 (``u_config.fine`` never reset), 101 and 103 (the forward gates' enables
stuck at 1). Survivors 13, 93, 101 and 103 were not analysed further.

Excerpts of the top's run are in ``signoff/reports/mbf_top.txt`` and of the
partition's in ``signoff/reports/mbf_partition.txt``; the figures went to
``runs/signoff.csv``.

.. list-table:: Sign-off of ``make signoff``, slack in ns
   :header-rows: 1

   * - mode, corner
     - partition setup
     - partition hold
     - top setup
     - top hold
   * - func, slow
     - +0.094 (recovery, ``rst_n``)
     - +0.195
     - +0.113 (``ahb_hwrite`` to the event map)
     - +0.277
   * - func, fast
     - +0.527
     - +0.050
     - +1.961
     - +0.082
   * - shift, slow
     - +16.115 (``scan_en``)
     - +0.195
     - +4.757
     - +0.277
   * - shift, fast
     - +17.706
     - +0.050
     - +7.070
     - +0.082

At the top, recovery is +0.393 ns and removal +0.170 ns (fast); the worst
path from ``scan_en`` in the shift mode has +11.84 ns at the slow corner.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - partition
     - top
   * - DRC, LVS
     - 0 (862 rules), clean
     - 0 (590 rules, release set), clean
   * - static drop VDD / VSS (limit)
     - 0.044% / 0.036% (2%)
     - 0.057% / 0.064% (1%)
   * - power on the workload, typical
     - 30.02 mW
     - 131.94 mW (121.10 mW in the SRAMs)
   * - synthesized cells
     - 17,881
     - 7,252 (78,776 over all levels; first written as 78,405, a sum error)
   * - placed cell area
     - 447,150 um2
     - 282,644 um2
   * - coverage, mutants
     - lines and branches 100%; 28 of 30, 18 of 20
     - lines 100%, branches 98.9%; 28 of 30, 18 of 20
   * - die
     - 1197.60 x 907.20 um
     - 2964.96 x 1883.70 um (1.574:1)

Flat timing across the hierarchy (sign-off's parasitics, every partition
read by its own path) passed in both modes at both corners: setup +0.134 ns
and hold +0.277 ns (func, slow), setup +1.950 ns and hold +0.076 ns (func,
fast), setup +4.778 and +7.070 ns in the shift mode. Hold inside the flat
view is 0.006 ns worse than the top's own run. The boundary groups at the
slow corner: row ends between partitions +1.235 ns setup and +0.849 ns hold,
column joins +2.165 ns and +0.826 ns, bus ends to the crossbar +5.777 ns and
+0.488 ns. The clock report put the
partitions' registers 0.012 to 0.043 ns ahead of the top's mean at the slow
corner and 0.003 to 0.016 ns behind it at the fast corner, with 0.028 ns of
skew between partitions that exchange sums at most (limit 0.15 ns).

Not run at block level: the kit's density rules, its extra DRC rules at the
top, and a drop analysis with the chip's grid.
