======================================================
F2: flat timing and clocks on the signed-off layouts
======================================================

``make flat-timing clock-report`` on the layouts of runs P5 and T8, with the
sign-off command's extracted parasitics of both levels (the partitions read
by ``read_spef -path``), at commit ``4f1333f``. Everything passes.

.. list-table:: Slack in ns
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - removal
   * - func, slow
     - 0.029
     - 0.233
     - 0.783
     - 0.448
   * - func, fast
     - 1.737
     - 0.075
     - 2.675
     - 0.148
   * - shift, slow
     - 5.238
     - 0.233
     - 28.013
     - 0.448
   * - shift, fast
     - 6.951
     - 0.075
     - 32.558
     - 0.148

Paths that no single level sees, func at the slow corner: west-to-east row
and column ends +1.53 ns setup and +0.87 ns hold, the four column joins
+2.09 ns and +0.78 ns, the east bus ends to the crossbar +5.30 ns and
+0.76 ns, the front-end inputs to the capture registers +1.19 ns, the gain
and frame outputs +0.48 ns, ``rst_n`` to every register +0.99 ns setup and
+0.45 ns hold.

.. list-table:: Clock arrival, late, ns
   :header-rows: 1

   * - corner
     - top's registers (mean, skew)
     - partitions' registers (mean, skew)
     - partition offset from the top's mean
     - largest pair skew (limit 0.15)
   * - slow
     - 3.263, 0.266
     - 3.198 to 3.212, 0.204
     - -0.051 to -0.065
     - 0.013
   * - fast
     - 1.334, 0.118
     - 1.325 to 1.332, 0.073
     - -0.002 to -0.010
     - 0.007

The buffers in front of the partitions' clock pins (commit ``503a7fa``) bring
the partitions' registers to within 0.07 ns of the top's own at every
corner, where run F1 had them 0.29 ns ahead at the slow corner.
