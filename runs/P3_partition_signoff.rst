====================================
P3: partition sign-off, SIGNOFF PASS
====================================

The whole sign-off run of the partition (``signoff run
signoff/mbf_partition.toml --record``) passed at commit ``594c05b``, on the
layout that ``make mbf_partition-final`` builds from that commit. Its report
excerpt is ``signoff/reports/mbf_partition.txt``; its figures are in
``runs/signoff.csv``.

An earlier whole run at commit ``1a0c271`` failed three checks, each fixed
before this one:

- gatesim: from the all-ones start, the model judged ``evt_ready`` in the
  first time step, before the bench's reset had acted. The model now judges
  nothing at time zero.
- structure: ``cfg_data[63:52]`` is unread in the partition, because those
  bits of a record word are the crossbar select and the join bit, which the
  top takes. They are listed under ``[[allow]]`` with that reason.
- record: the first run with ``--record`` writes ``runs/signoff.csv``.

Slack in ns, the worst of each kind, from the sign-off run (extracted
parasitics, 5% derates, the specification's uncertainty):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (reg)
     - output setup
     - hold
     - output hold
     - recovery
     - removal
   * - func, slow
     - 0.330
     - 0.181
     - 0.233
     - 0.331
     - 0.607
     - 0.409
   * - func, typ
     - 1.046
     - 0.402
     - 0.129
     - 0.190
     - 1.407
     - 0.232
   * - func, fast
     - 1.292
     - 0.520
     - 0.071
     - 0.117
     - 1.853
     - 0.139
   * - shift, slow
     - 17.568
     - 16.770
     - 0.233
     - 0.331
     - 32.607
     - 0.409
   * - shift, fast
     - 18.340
     - 18.036
     - 0.071
     - 0.117
     - 33.853
     - 0.139

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC markers (862 rules), LVS faults
     - 0, 0
   * - router violations, opens, shorts, antenna
     - 0, 0, 0, 0
   * - static drop, VDD / VSS (limit 2%)
     - 0.039% / 0.042%, fed at the TopMetal1 pins
   * - power, workload run, typical corner
     - 29.99 mW (13.86 mW in the four banks)
   * - clock slew at the typical corner
     - 61.9 ps (limit 150)
   * - port-register skew, slow corner
     - 0.126 ns (limit 0.5)
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
   * - synthesized cells, placed cells
     - 17,881, 23,205
   * - utilization as the plan counts it, placed (sign-off's figure, macros included)
     - 62.0%, 76.4%

The drop is measured with ideal supplies on the partition's own TopMetal1
pins, so it leaves out the top's share, which the top's own run measures.
The density rules were not checked, as the sign-off command does not check
them by default.
