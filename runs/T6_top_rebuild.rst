=======================================
T6: top rebuilt from the committed flow
=======================================

Two clean rebuilds of the top from commit ``8b48854`` gave the same
``7_route`` database: 0 router violations, but a slow-corner miss of
-0.356 ns at ``scan_out[1]`` (an ``inv_1`` left driving 0.29 pF by the
global-route repair) and -0.236 ns at the output stage (seven ``buf_1``
strung on the phase decode). The ECO stage then rerouted only the nets it
had touched and left 20 shorts between the long control nets that the
global-route hook confines to the top layers in the centre channel. The
script never read the router's count, so the shorts surfaced only at
extraction (RCX-0577).

Fixes (commit ``2912008``):

- The route and ECO stages call the router again while violations remain
  and fail if any are left, and fail on antennas left after the repair
  rounds.
- The ECO destroys every signal wire and routes again from the kept global
  routes, repairs hold only below 0.05 ns (it had added 373 buffers where
  hold already met) and locks only cells whose master is unchanged.
- The retimed fabric reset, buffered by timing-driven placement as a chain of
  up to 28 buffers from the west edge (over 6 ns to the east strip), moves
  to the centre of its 1,682 loads with a 3-level tree of 292 buffers. Its
  tie input gets a tie cell of its own: without one, the shared tie net
  stretched 2 mm and broke the slew limit at 9 pins.

.. list-table::
   :header-rows: 1

   * - build
     - 7_route slow setup (clk / recovery)
     - ECO
     - sign-off slack (``--only``)
   * - ``8b48854``
     - -0.356 / +0.45 ns
     - 20 shorts
     - -
   * - fixes, reset kept at the west edge
     - -0.36 / +0.45 ns
     - clean, 8_final -0.51 ns
     - -0.574 ns, crossbar ``east_rows_q`` to ``channel_q``, 2 endpoints
   * - fixes, reset tree without own tie
     - -1.005 ns
     - clean, 8_final -0.067 ns
     - -0.091 ns, 1 endpoint; slew over the limit at 9 pins
   * - fixes, reset tree with own tie (``2912008``)
     - +0.12 / -0.04 ns
     - stops: 1 antenna violation left
     - -

The remaining antenna violation is on the tie net of the NW partition's
unused ``col_fwd_in[19]`` (ratio 203.3 on Metal5, limit 200), which the
repair cannot fix at a pin of the partition's abstract. The top's final
layout is therefore open. The crossbar's path from the east row ends to the
channel registers is the top's critical path in every build, with 0.1 to
0.6 ns of spread between placements.
