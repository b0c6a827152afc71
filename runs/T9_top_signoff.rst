======================================================
T9: the top signed off with the wider ECO margin
======================================================

The ECO's setup margin went from 0.2 to 0.3 ns (commit ``dc194e2``), after
that margin alone, on run T8's routed database, had taken the crossbar's
worst path from +0.029 to +0.287 ns with sign-off's layout checks passing.
``make layout`` rebuilt the top from its floorplan (the same ``7_route``
database as T8, the ECO anew), and ``signoff run signoff/mbf_top.toml
--record`` at commit ``dc194e2`` gave SIGNOFF PASS: 30 checks passed
(frozen, rebuilt, faults and record not applicable), levels finding the
partition's run P5.

A clean clone at commit ``dc194e2``, built by CI's own command (``make
test``, 11 of 11 steps passed in 24 minutes), gave the same top
``8_final.def`` and ``8_final.gds`` (sha256 ``56f83a1a...`` and
``e9d4a7b8...``) and the same partition GDS byte for byte.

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
     - 0.287
     - 0.509
     - 0.324
     - 0.535
     - 0.952
     - 0.470
   * - func, typ
     - 1.625
     - 1.296
     - 0.177
     - 0.307
     - 2.031
     - 0.310
   * - func, fast
     - 2.007
     - 1.732
     - 0.074
     - 0.180
     - 2.665
     - 0.168
   * - shift, slow
     - 5.189
     - 14.093
     - 0.324
     - 0.535
     - 6.683
     - 0.470
   * - shift, fast
     - 6.951
     - 14.497
     - 0.074
     - 0.180
     - 7.526
     - 0.168

The worst setup path is still the crossbar's (``east_rows_q[0][3][6]`` to
``channel_q[16][6]``); the worst hold path is a scan path inside the
crossbar at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC
     - 0 (590 rules of the release set)
   * - LVS
     - 0; the partition inside by its own run P5
   * - static drop VDD / VSS (limit 1%)
     - 0.042% / 0.045%
   * - power on the workload, typical corner
     - 129.6 mW, of which 120.7 mW in the macros
   * - clock latency (slow), skew, slew (typical)
     - 3.12 ns, 0.256 ns, 59.3 ps
   * - port-register skew
     - 0.082 ns (limit 0.5), slow corner
   * - cells
     - 31,064 synthesized (top's own logic), 95,150 over all levels;
       41,243 placed, 486,562 um2
   * - die
     - 3225.12 x 1883.70 um, 6.075 mm2
   * - router violations, antennas (sign-off's check)
     - 0, 0
