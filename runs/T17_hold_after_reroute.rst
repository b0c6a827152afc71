==============================================
T17: hold that the repair stage's reroute took
==============================================

The first top layout of the mended event interface (commits ``5b6644c`` and
``f210eb4``, main build at 8 threads, top DEF ``79a5638a``; the partition's
DEF ``830bca13`` is release 2.1's) met setup at both grades and every
router, antenna and electrical check, but sign-off's slack check read hold
+0.049 ns at the fast corner, against the specification's floor of
+0.05 ns:

::

  hold/func/fast_1p32V_m40C 0.049349 ns (at least 0), ahb_hwdata[21] to u_event_map.u_bank_0.u_macro/A_DIN[21]

The same net, through ``rebuffer10621``, also fed ``u_bank_2``'s
``A_DIN[53]`` at +0.060 ns. The path had 1.88 ns of setup slack at 7.0 ns
at the slow corner. The repair stage (``7_eco``) had repaired hold to its
0.08 ns margin on the extracted wires, and after the reroute of the 2,520
repaired nets its own timing read 0.034 ns there. Its second round, after
the reroute, repaired only load and slew limits.

The change (``flow/eco.tcl``, ``flow/settings/mbf_top.tcl``): where a level
sets ``eco_hold_floor``, the second round also runs when hold on the
rerouted, extracted wires is under the floor, repairs hold to
``eco_hold_margin`` and routes the touched nets again. The top sets 0.07 ns.
The partition sets no floor, so its stages ran again to the same DEF
(``830bca13``).

.. list-table::
   :header-rows: 1

   * - figure (top)
     - first layout (``79a5638a``)
     - with the floor (``3f2310d3``)
   * - repair stage, hold after the reroute (own timing)
     - 0.034 ns
     - 0.034 ns, then a second round: 6 buffers from the load repair, 101
       hold buffers and 26 resized cells, 2,712 nets repaired in all
   * - repair stage at its end, setup / hold (own timing, 7.0 ns)
     - +0.095 / +0.034 ns
     - +0.075 / +0.102 ns
   * - sign-off slack check, setup at 8.0 ns
     - +0.659 ns
     - +0.585 ns
   * - sign-off slack check, setup at 7.0 ns
     - +0.113 ns
     - +0.085 ns (``ahb_hsel`` to ``u_sequencer.fetch_active_q``)
   * - sign-off slack check, hold
     - +0.049 ns
     - +0.105 ns
   * - sign-off routing, antenna, electrical (both grades)
     - PASS
     - PASS

Release 2.1's top had +0.191 ns of setup at 7.0 ns; this netlist started the
repair stage at -0.368 ns on the routed wires, and the stage's setup repair
closed it to the figures above.
