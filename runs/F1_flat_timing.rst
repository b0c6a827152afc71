===============================================
F1: flat timing and clocks across the hierarchy
===============================================

``make flat-timing clock-report`` on the layouts of runs P3 and T4, with the
sign-off command's extracted parasitics of both levels (the partitions read
by ``read_spef -path``), at commit ``fdc37bd``. Everything passes.

.. list-table:: Slack in ns
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - removal
   * - func, slow
     - 0.195
     - 0.104
     - 0.246
     - 0.231
   * - func, fast
     - 1.749
     - 0.049
     - 2.177
     - 0.069
   * - shift, slow
     - 5.575
     - 0.104
     - 28.094
     - 0.231
   * - shift, fast
     - 7.065
     - 0.049
     - 32.491
     - 0.069

The paths that no single level sees all pass at the slow corner in func:
west-to-east row and column ends +1.57 ns setup and +0.90 ns hold, the four
column joins +2.12 ns and +0.82 ns, the east bus ends to the crossbar
+5.14 ns, the front-end inputs to the capture registers +1.32 ns, the gain
and frame outputs +0.52 ns, and ``rst_n`` to every register +0.30 ns.

.. list-table:: Clock arrival, late, ns
   :header-rows: 1

   * - corner
     - top's registers (mean, skew)
     - partitions' registers (mean, skew)
     - partition offset from the top's mean
     - largest pair skew (limit 0.15)
   * - slow
     - 3.238, 0.174
     - 2.943 to 2.952, 0.204
     - -0.286 to -0.295
     - 0.009
   * - fast
     - 1.337, 0.139
     - 1.240 to 1.250, 0.073
     - -0.086 to -0.097
     - 0.011

The partitions' registers run 0.29 ns ahead of the top's own at the slow
corner, where the plan wants one mean arrival. Every path across the
boundary still passes with the margins above, so this is listed as open
rather than failed: the top's tree reaches the partitions' clock pins about
0.3 ns too early.

The self-test shows both scripts failing on a cut period and on a missing
partition SPEF.
