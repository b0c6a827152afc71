===================================
T5: first whole sign-off of the top
===================================

``signoff run signoff/mbf_top.toml --record`` on the layout of run T4, with
the constraints and configuration of commit ``8b48854``, gave SIGNOFF FAIL:
28 checks passed and two failed.

- gatesim: every run failed from one of its three random starts, at cycle 4
  with ``fe_gain`` 7 where 0 was expected. Where a reset signal started at 0
  it never fell, so registers on gated clocks, which see no clock edge in
  reset, kept their random state. The bench now holds both resets high for
  200 ns before power-up (commit ``90dfcf7``), and a gate-level run of that
  bench on the same netlists passes all 18 items (run ``--only gatesim``).
- structure: ``ahb_hresp`` is constant (every response is OKAY) and
  ``ahb_htrans[0]`` is unread (NONSEQ and SEQ are taken alike). Both follow
  from the interface description and are now listed under ``[[allow]]``
  (commit ``cd00343``).

Everything else passed, DRC (590 rules of the release set) and LVS among it,
and the levels check found the partition's own run (P3) PASS on the same GDS
and RTL.

.. list-table:: Slack in ns, worst of each kind
   :header-rows: 1

   * - mode, corner
     - setup (reg)
     - output setup
     - hold
     - recovery
     - removal
   * - func, slow
     - 0.274
     - 0.546
     - 0.339
     - 0.043
     - 0.466
   * - func, typ
     - 1.609
     - 1.500
     - 0.207
     - 1.374
     - 0.267
   * - func, fast
     - 1.951
     - 1.875
     - 0.096
     - 2.095
     - 0.143
   * - shift, slow
     - 5.316
     - 14.051
     - 0.339
     - 6.664
     - 0.466
   * - shift, fast
     - 7.065
     - 14.482
     - 0.096
     - 7.545
     - 0.143

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop VDD / VSS (limit 1%)
     - 0.047% / 0.045%, fed over the top's TopMetal2 straps
   * - power on the workload, typical corner
     - 129.8 mW, of which 121.0 mW in the macros (the four partitions at their own run's power and the event banks)
   * - clock latency, skew, slew (typical)
     - 3.08 ns, 0.166 ns, 55.7 ps
   * - port-register skew
     - 0.106 ns (limit 0.5)
   * - cells over all levels
     - 95,150
   * - die, placed cells, cell area
     - 6.075 mm2, 41,952, 496,734 um2

The worst recovery path (+0.043 ns) is the retimed fabric reset into the
east strip. The drop is measured with ideal supplies on the block's own
straps, as for every block; the chip's grid and bumps come on top of it.
