======================================================
T8: the top signed off from a clean build
======================================================

``make layout`` in an empty build folder built both levels to GDS with the
flow of commit ``4f1333f`` (the partition of run P5, the top's layout of
commit ``ec9e40d`` with the GDS merge of ``4f1333f``). Then
``signoff run signoff/mbf_top.toml --record``: SIGNOFF PASS, 30 checks
passed (frozen, rebuilt, faults and record not applicable). The record
check compares nothing on a ``--record`` run; ``runs/signoff.csv`` holds
the figures of this run and of P5.

A clean clone at commit ``26a6c9b``, built by CI's own command (``make test``,
11 of 11 steps passed), gave the same top ``8_final.def`` and ``8_final.gds``
byte for byte (sha256 ``bc42fe82...`` and ``25f2a613...``) and the same
partition ``8_final.def`` and ``8_final.gds`` (``475ce8d3...`` and
``d7e0b38c...``), so the signed-off layouts rebuild from committed files.

Two earlier whole runs on the way to this one failed, and both faults are
mended in the flow:

- On the first clean build (commit ``05dea96``) the rtl and structure checks
  could not read the final netlist: a wire and an instance were both named
  ``rst_n_express`` (commit ``ec9e40d`` names the cells apart).
- On the second (commit ``ec9e40d``) DRC reported 16,384 off-grid Metal1
  pin shapes inside the partitions' SRAMs, whose cells the GDS merge had
  renamed beside the kit's (commit ``4f1333f`` merges them back); LVS and
  levels did not find the partition's own run for its GDS, which was
  rebuilt with new timestamps (commit ``d74cad6`` streams without them, and
  run P5 judged that GDS).

.. list-table:: Slack in ns, worst of each kind
   :header-rows: 1

   * - mode, corner
     - setup (reg)
     - output setup
     - hold
     - output hold
     - recovery
     - removal
   * - func, slow
     - 0.029
     - 0.521
     - 0.293
     - 0.533
     - 0.783
     - 0.497
   * - func, typ
     - 1.676
     - 1.305
     - 0.183
     - 0.306
     - 2.028
     - 0.276
   * - func, fast
     - 2.000
     - 1.739
     - 0.104
     - 0.180
     - 2.669
     - 0.154
   * - shift, slow
     - 5.184
     - 14.095
     - 0.293
     - 0.534
     - 6.655
     - 0.497
   * - shift, fast
     - 6.951
     - 14.498
     - 0.104
     - 0.180
     - 7.521
     - 0.154

The worst setup path is the crossbar's, from ``east_rows_q[0][1][1]`` to
``channel_q[12][1]`` (+0.029 ns at the slow corner), as in every run
before. ``rst_n`` to the sequencer's phase registers, which failed recovery
in run T7's fourth try, now has +0.78 ns and more.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC
     - 0 (590 rules of the release set)
   * - LVS
     - 0 (99,914 instances, 40,264 nets, 432 ports); the partition inside by
       its own run P5
   * - static drop VDD / VSS (limit 1%)
     - 0.041% / 0.044%, fed over the top's TopMetal2 straps
   * - power on the workload, typical corner
     - 129.6 mW, of which 120.7 mW in the macros (the four partitions at
       their own run's power and the event banks)
   * - clock latency, skew, slew (typical)
     - 3.11 ns (slow), 0.254 ns, 59.3 ps
   * - port-register skew
     - 0.100 ns (limit 0.5), slow corner
   * - cells
     - 31,064 synthesized (top's own logic), 95,150 over all levels;
       40,882 placed, 480,444 um2
   * - die
     - 3225.12 x 1883.70 um, 6.075 mm2
   * - router violations, antennas
     - 0, 0

Tried after this run, not adopted: further ECO rounds on this run's routed
database, each repairing on the rerouted wires and routing every signal wire
again (scripts not kept). Two rounds at a 0.2 ns margin took sign-off's
setup to +0.263 ns but broke hold at the fast corner (-0.057 ns on 16 scan
paths in the crossbar) and the slew limit at two pins. Three rounds, the
later ones at a 0.1 ns margin, did not settle: after the third the flow read
recovery at -0.19 ns. Each full reroute moves the crossbar's wires by about
0.1 ns, so the flow keeps one round.
