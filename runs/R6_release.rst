==============================================
R6: release 1.5, the swap flag on the spares
==============================================

Release 1.5 is release 1.4's partition with the top as the metal-only change
of run C1 left it (STATUS bit 4, SWAPPED). Every figure below comes from a
clean clone of commit ``6b5666c`` with an empty ``build/`` and the lock
beside it, at 8 router threads. ``git diff 9f84ddd 6b5666c -- rtl/ tb/
model/`` is empty: the change is the three patches in ``eco/``.

Runs
====

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS for the partition (29 checks), release 1.4's top (30)
       and the changed top (31); the project's own checks passed on both
       tops
     - 82 min
   * - ``signoff run CONFIG --release``, each configuration
     - SIGNOFF PASS: partition 30 checks, top 31, changed top 32
     - 14, 20 and 21 min
   * - ``make test-power``
     - both workloads on the partition, the top and the changed top
     - 26 min
   * - ``make extra-drc EXTRA_DRC_CONFIGS=signoff/mbf_top.eco_swap_flag.toml``
     - drc PASS with the kit's extra rules (3 of 3 items)
     - 17 min
   * - ``make handoff HANDOFF_TOP=build``, then ``make handoff``
     - release 1.4's hand-off rebuilt as the base, then release 1.5's, with
       the top's GDS, netlists, SPEF, SDC and views from the changed top
     - 3 and 2 min
   * - ``make handoff-timing``
     - 12 of 12 modes and corners within 1 ps of sign-off's
     - 2 min
   * - ``make handoff-lef-compare HANDOFF_BASE=build/handoff-1.4``
     - SAME at both levels; the swapped-pin and moved-shape copies are
       found
     - 0 min

The main build gave run R5's DEFs to the byte (partition ``c45fc690``, top
``2c48c8a4``), and the change gave the DEF of the development build
(``556ff454``).

The change
==========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares taken
     - 8: ``spare_5_flop_0``, ``spare_5_nand2_0``, ``spare_5_nand2_1``,
       ``spare_5_a21oi_0``, ``spare_5_inv_0``, ``spare_5_inv_1``,
       ``spare_5_nor2_0`` (group 5, 62 um from the centre of the connected
       pins) and ``spare_3_nor2_0`` (group 3, 219 um)
   * - nets whose pins changed
     - 22 (10 new, 8 existing signal nets, 4 tie nets)
   * - other nets rerouted
     - 1, ``_02792_``, freed because its Metal2 lay over ``spare_5_inv_0/Y``
       (11 more were freed over the change's pins and kept their wires)
   * - layers changed
     - Metal1 to Metal5 and Via1 to Via4, 9 of the 13 metal and via masks;
       TopMetal1, TopMetal2, TopVia1, TopVia2, the base layers and the
       supply nets unchanged
   * - sign-off's frozen check
     - 12 of 12 items; ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized`` 0; ``nets_rerouted`` 23 (goal at most 44)
   * - scan
     - chain 4 has 3,124 flops on the changed top (3,123 on release 1.4's);
       the copy with the chain left open fails after 3,123 shifts

Slack, sign-off (setup / hold, ns)
==================================

.. list-table::
   :header-rows: 1

   * - configuration
     - slow
     - typ
     - fast
   * - partition func
     - +0.116 / +0.189
     - +0.362 / +0.109
     - +0.490 / +0.053
   * - changed top func
     - +0.063 / +0.300
     - +1.272 / +0.175
     - +1.728 / +0.099
   * - changed top shift
     - +4.783 / +0.300
     - +6.493 / +0.175
     - +7.029 / +0.099
   * - release 1.4's top func (R5, again here)
     - +0.079 / +0.300
     - +1.273 / +0.175
     - +1.728 / +0.099

The top's worst setup path is still the memory test's word register's
recovery from the retimed reset. It lost 16 ps because the read term's new
wires at group 3 run beside a net of that reset's tree (run C1). Pair skew
is 0.040 and 0.041 ns at the slow corner and 0.045 ns at the fast one.

New paths, flat timing of the changed top with sign-off's parasitics
(``make flat-timing-eco``; typical corner by ``FLAT_CORNERS=typ``), setup /
hold in ns, functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - slow
     - typ
     - fast
   * - SWAPPED next state
     - +0.953 / +0.826
     - +2.063 / +0.474
     - +2.675 / +0.288
   * - SWAPPED read term into ``hrdata_q[4]``
     - +4.479 / +2.034
     - +5.888 / +1.162
     - +6.635 / +0.685
   * - event-bank read data into ``hrdata_q[4]``
     - +0.156 / +1.419
     - +3.246 / +0.815
     - +4.958 / +0.494
   * - SWAPPED's scan links (shift mode)
     - +38.870 / +0.575
     - +39.224 / +0.327
     - +39.416 / +0.186
   * - SWAPPED to its loads
     - +4.597 / +0.670
     - +5.953 / +0.392
     - +6.671 / +0.231
   * - all endpoints, flat
     - +0.063 / +0.257
     - +1.301 / +0.147
     - +1.750 / +0.077

The read data of the event banks into ``hrdata_q[25]`` reads +0.106 ns flat
(R5: +0.150), by the coupling of the change's wires beside
``rebuffer721``'s net (run C1).

Power and drop (typical corner)
===============================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (R5)
     - release 1.5 (R6)
   * - sign-off top ``power_mw`` (all partitions as NE), mission / memory test
     - 115.769 / 209.03 mW
     - 115.780 / 209.04 mW
   * - the top's own, mission (``power_mw`` less four NE partitions)
     - 12.815 mW
     - 12.826 mW
   * - die, mission (two NW, two NE and the top's own)
     - 114.374 mW
     - 114.385 mW (+0.01%)
   * - top drop, mission / memory test
     - 0.050% / 0.060%
     - 0.050% / 0.060%
   * - partition drop, mission / memory test
     - 0.085% / 0.085%
     - 0.085% / 0.085%

Bench and mutants
=================

On the patched copy (``eco/002``, ``eco/003``, run M5) the sign-off bench
passed 16 of 16 items, coverage 3 of 3 (lines 905 of 905, branches 302 of
304), gate-level simulation 24 of 24, and the mutant draws 28 of 30 and 19
of 20. The survivors are release 1.4's: 23 (caught by the fault bench), 29
(caught by the enable-window assertion, which the draws leave out) and 111
(unobservable with ``scan_mode`` 0, proved by ``tests/mutants/equiv_111``).
No mutant was drawn in the flag's logic; ``make eco-bench-selftest`` gives
thirteen bad inputs there, release 1.4's RTL and a clear that wins over a
swap among them, and each fails its named check.

CI
==

CI's own command (``.ci/run``) with an empty ``HOME`` on clean clones:

- commit ``c945495``, beside this run's sign-off runs: 24 of 24 steps in
  18 min 44 s;
- commit ``24cb304``, which records this run, on the idle machine (load
  average 0.00 at the start): 24 of 24 steps in 8 min 56 s; the partition's
  layout took 86 s, the top's 378 s, ``eco-design`` 36 s and ``eco-top``
  27 s.

Not done or not seen to fail
============================

- Three guards of the new bench cases (the flag set when a reset falls, t0
  equal to the swap_now cycle, and a clear's data phase at the intended
  distance from swap_now) never failed on a bad input.
- The repair ECO of the main build still reroutes every signal wire.
- The partition's hold at the fast corner is +0.053 ns, as in R5.
