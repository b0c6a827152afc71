==========================================================
P6: partition sign-off with spares and a timed scan enable
==========================================================

Two changes reached the partition since run P5. The shift mode no longer
holds ``scan_en`` by case analysis: it is a port with the shift budget of
21 ns, so its change before the capture edge is timed at every scan-enable
pin (commit ``f885284``). And the layout carries 22 spare groups of eight
gates, placed after global placement (``flow/spares.tcl``, merged at
``6256bf1``). The RTL and the floorplan are unchanged.

The first whole run on this layout failed one check, ``record``, because the
constraints had changed what is timed:

::

   FAIL  record       16 of 18 items passed, 0 s
           fail exceptions: 0, recorded as 1 (within 0.02)
           fail timed_endpoints: 33832, recorded as 29765 (within 595)

The case analysis on ``scan_en`` was the one exception, and without it the
shift mode times 4,067 more endpoints. That is the intended change, so the
run was repeated with ``--record`` at commit ``6962ae8`` (the partition's
layout as built at ``6256bf1``; nothing of the partition changed between
them): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable).

.. list-table:: Slack in ns, worst of each kind
   :header-rows: 1

   * - mode, corner
     - setup (reg)
     - output setup
     - hold
     - recovery
     - removal
   * - func, slow
     - +0.115 (``scan_en`` at 5.0 ns)
     - +0.190
     - +0.195
     - +0.094
     - +0.277
   * - func, fast
     - +1.400
     - +0.527
     - +0.050
     - +1.701
     - +0.074
   * - shift, slow
     - +16.115 (``scan_en`` at 21 ns)
     - +16.918
     - +0.195
     - +32.094
     - +0.277
   * - shift, fast
     - +17.706
     - +18.055
     - +0.050
     - +33.701
     - +0.074

.. list-table:: Against run P5
   :header-rows: 1

   * - figure
     - P5
     - P6
   * - worst setup, func slow (ns)
     - +0.181
     - +0.094 (recovery of ``rst_n``)
   * - worst hold, fast (ns)
     - +0.071
     - +0.050
   * - placed cell area (um2)
     - 444,621
     - 447,150 (242 spares and tie cells among them)
   * - utilization as placed
     - 71.3%
     - 71.7%
   * - power on the workload, typical (mW)
     - 29.92
     - 30.02
   * - static drop VDD / VSS
     - 0.040% / 0.042%
     - 0.044% / 0.036%

DRC 0 (862 rules), LVS clean, 17,881 synthesized cells, die 1197.6 x
907.2 um. Coverage is 100% of lines and branches, mutants 28 of 30 and 18 of
20 (control). The functional mode still times ``scan_en`` at the top's
former at-speed budget of 5.0 ns; it meets it, and the top no longer relies
on it.
