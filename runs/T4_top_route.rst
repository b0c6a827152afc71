===================================
T4: top through tree, route and GDS
===================================

The top was taken through the clock tree, detailed routing, a scripted ECO
stage on the routed database, fill and GDS (flow of commit ``28461a2``), with
the partition's final views (run P3's layout).

What closed the global route (trial overflow from 18,503 tracks to 64):

- The top's ``clk`` scan chain had been stitched by rows across the whole die
  and crossed the centre channel 35 times. Ordered by die side first, it
  crosses once.
- The long control nets (scan, sync, configuration valid and swap, scan
  enable, and the west partitions' tied inputs) are routed on TopMetal1 and
  TopMetal2 over the partitions.
- A buffer sits beside each partition output whose net reaches more than
  500 um; the SW partition's ``scan_out`` had driven 0.43 pF through the
  channel.
- The TopMetal2 straps sit on the routing tracks and stay out of the centre
  channel, where they had left two router violations.

An ``sg13g2_antennanp`` stands beside each partition input and each gate a
partition drives (3,192 diodes), since the partition's abstract carries no
antenna values, then up to three rounds of antenna repair follow detailed
routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations, antenna violations
     - 0, 0
   * - setup WNS, functional mode, slow / typ / fast
     - -0.064 / +1.281 / +1.874 ns
   * - hold WNS, slow / typ / fast
     - +0.339 / +0.207 / +0.096 ns
   * - clock tree ``clk``
     - 16 levels, latency 0.78 to 2.80 ns, skew 0.165 ns
   * - tree ``clk_evt``
     - 4 buffers in 2 levels, 0.29 ns, 2 ps of skew
   * - arrival at the partitions' clock pins, slow corner
     - 0.907 to 0.909 ns; inside the partition 1.862 ns more
   * - skew between partitions (NW-NE, SW-SE, NW-SW, NE-SE)
     - 0.002 ns or less at every corner
   * - utilization (scan netlist, placed)
     - 35.0%, 42.1% of 1,180,377 um2 free core

The slow-corner setup miss was four paths from ``scan_en`` to the test
enables of the crossbar's clock gates, timed at 8 ns. ``scan_en`` changes only
in test, where the shift mode times it at 40 ns, so sign-off's functional
mode now holds it low (``constraints/mbf_top.mission.sdc``), while the layout
flow keeps it free. The sign-off run T5 on this layout passes slack.

A clean rebuild of the top at commit ``8b48854`` did not reproduce this
layout: its route closed, but the slow corner missed by 0.36 ns from the
retimed fabric reset to the crossbar's capture registers, and the ECO
stage's reroute then left 20 shorts. The layout of this run is the one
signed in T5; the reproducibility of the top's route is open.
