======================================================
F3: flat timing and clocks on the layouts of T9 and P5
======================================================

``make flat-timing clock-report`` on the layouts of runs P5 and T9, with the
sign-off command's extracted parasitics of both levels, at commit
``a373d2b``. Everything passes.

That commit makes the functional mode read ``mbf_top.mission.sdc`` after
``mbf_top.func.sdc``, as sign-off's functional mode does. Read alone, the
functional constraints also time ``scan_en`` at speed, and the first run on
this layout reported +0.099 ns on such a path; with mission operation the
worst setup is the crossbar's +0.287 ns, the same as sign-off's.

.. list-table:: Slack in ns
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - removal
   * - func, slow
     - 0.287
     - 0.233
     - 0.987
     - 0.428
   * - func, fast
     - 1.733
     - 0.074
     - 2.668
     - 0.166
   * - shift, slow
     - 5.236
     - 0.233
     - 28.273
     - 0.428
   * - shift, fast
     - 6.951
     - 0.074
     - 32.664
     - 0.166

Paths that no single level sees, func at the slow corner: west-to-east row
and column ends +1.53 ns setup and +0.86 ns hold, the four column joins
+2.08 ns and +0.78 ns, the east bus ends to the crossbar +5.30 ns and
+0.74 ns, the front-end inputs to the capture registers +1.19 ns, the gain
and frame outputs +0.47 ns, ``rst_n`` to every register +1.00 ns setup and
+0.43 ns hold.

.. list-table:: Clock arrival, late, ns
   :header-rows: 1

   * - corner
     - top's registers (mean, skew)
     - partitions' registers (mean, skew)
     - partition offset from the top's mean
     - largest pair skew (limit 0.15)
   * - slow
     - 3.278, 0.269
     - 3.220 to 3.240, 0.204
     - -0.039 to -0.059
     - 0.020
   * - fast
     - 1.350, 0.147
     - 1.341 to 1.355, 0.073
     - -0.009 to +0.005
     - 0.014
