====================================================
C2: the top's repair stage with every other net held
====================================================

The top's repair stage (``7_eco``) rerouted every signal wire after its
repairs, since a reroute of the repaired nets alone had left shorts in the
centre channel of release 1.3's top. The router's clean-up windows rework
that channel on every call (run C1), and the change stage of an ECO already
held every untouched net for that reason. The repair stage now routes the
nets whose pins changed, and the nets of every added, resized or moved cell,
with every other routed net held the same way (``eco_hold_nets`` in
``flow/settings/mbf_top.tcl``, procedures in ``flow/held_nets.tcl``).

Both runs started from the same routed top of release 2.0's trial layout
(``7_route``, 19,401 nets) and made the same repairs: 4 buffers and 7 sizes
for slew and load, 39 sizes for setup, 1,027 hold buffers and 65 faster
delay cells. The full reroute is the main build's stage at 8 threads; the
held route ran at 4 threads in a copy of that build.

.. list-table::
   :header-rows: 1

   * - figure
     - every wire rerouted
     - repaired nets, others held
   * - nets whose pins changed, against ``7_route``
     - 1,978
     - 1,945
   * - other nets rerouted
     - 14,402
     - 701 (all freed)
   * - TopMetal1 and TopMetal2 items changed
     - 6,706 and 1,309
     - 229 and 4
   * - router violations at the end
     - 0
     - 0
   * - antenna violations at the end
     - 0
     - 0
   * - setup WNS after the repair, every corner (before: -0.096 ns)
     - -0.153 ns
     - +0.077 ns
   * - hold WNS after the repair, every corner (before: +0.103 ns)
     - +0.052 ns
     - +0.095 ns
   * - wall time of the stage
     - 10 min 1 s
     - 26 s

The held route's report (``reports/7_eco.freed.txt``) reads::

    # 2123 nets repaired, 16577 held, 1343 freed

Of the freed nets, 1,067 had Metal1 or Metal2 wires over a pin of a repaired
net, and 276 were left without wires by
the incremental global route, which reroutes the nets around its overflow.
No violation named a held net. The first trial held every net that still had
wires and listed only the nets freed over pins. ``make check-eco-held``
then found 136 rerouted nets that the report did not name, the ones that the
global route had stripped, so they are now listed as freed. A second run of
the stage gave the same DEF to the byte. The partition, whose repair holds no
net, gave its ``7_eco`` and ``8_final`` DEFs of before to the byte.

OpenROAD's own check of the routed DEFs (``drt::check_drc``, outside the
flow) finds 22 markers on ``7_route``, each naming a single net (21 Metal
Spacing, one Min Width on TopMetal1 of ``net1581``). The held route's final
DEF has exactly the same 22 and no other, and the full reroute's has 15. The
router's own report of each stage gives 0. Held nets keep whatever the route
stage left on them, so these markers stand until sign-off's DRC judges them.

Not checked: the slack figures are the flow's extraction, not sign-off's, and
no sign-off run was made on the held route's layout. The full reroute and the
held route ran at different thread counts, so the times are not a like for
like comparison.
