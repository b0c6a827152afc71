======================================================
T16: the partitions' pin diodes and the centre channel
======================================================

The first layout of the new event interface (commit ``b983e09``, main build
at 8 threads) stopped in the top's route stage. The global route before the
repairs was as crowded as release 2.0's, but the incremental route after
them failed:

::

  [WARNING GRT-1285] 325 nets must cross the edge of the area from (331.2, 979.2) to
  (1540.8, 1022.4) um, but at these settings the router counts 246 tracks across it
  [ERROR GRT-0232] Routing congestion too high.

The centre channel's west mouth is the tightest place of the top (run T15),
and the netlist's change touches only the event interface, so release 2.0's
layout (``a667fbf``) was built again beside it and the two were compared at
the same step. Their trial routes after placement had 1,273 and 1,475 tracks
of overflow, and the placement in the channel was alike (2,451 and 2,270 um2
of cells in its rows). The difference came with the repairs after global
routing. Counting the nets whose guides cross the channel on its horizontal
layers:

.. list-table::
   :header-rows: 1

   * - where
     - release 2.0
     - first try
   * - west mouth (x = 338 um), all nets
     - 150
     - 149 before the repairs, 163 after
   * - west mouth, nets driven by NW or SW
     - 21
     - 43
   * - junction with the vertical channel (x = 1540 um), nets driven by NW or SW
     - 0
     - 28

The extra nets were the column sums between NW and SW (``col_part_out`` to
``col_part_in``), which only hop across the channel. Each carries an antenna
diode that the route stage places beside the input pin (``beside_pin``).
Tracing one of them through the stage:

.. list-table::
   :header-rows: 1

   * - step
     - ``partition_diode_2867`` (net of ``u_part_sw/col_part_in[1]``, pin at x = 504.96 um)
   * - placed and legalized
     - x = 501.60 um
   * - after ``repair_timing``
     - x = 501.60 um
   * - after ``repair_hold``
     - x = 310.56 um
   * - after the last legalization
     - x = 310.56 um

Hold repair moved the diode into the west strip, 190 um along the channel,
and its net ran the channel's length to reach it. Of the 3,306 diodes only
384 stood within 20 um of their pin after the repairs, where release 2.0's
layout had 1,941. The route stage now holds every ``partition_diode_*`` cell
FIRM through the repairs and the legalization after them
(``flow/route.tcl``). With that change the incremental global route ended
without overflow, and the route stage, repair stage and GDS completed:

.. list-table::
   :header-rows: 1

   * - figure (top, development build)
     - first try
     - diodes held
   * - incremental global route
     - GRT-0232, 2,007 tracks of overflow
     - no overflow, no warning
   * - hold buffers of the route stage
     - 1,836
     - 1,418
   * - setup / hold at 8.0 ns, sign-off slack check
     - -
     - +0.691 / +0.107 ns
   * - setup at 7.0 ns, sign-off slack check
     - -
     - +0.191 ns
   * - sign-off routing, antenna, electrical, structure, crossings
     - -
     - PASS

The partition has no such diodes, and its layout is the same to the byte as
release 2.0's (DEF ``830bca13``). Release 2.0's own layout had kept most of
its diodes by chance of where hold repair worked, so it is not known how
close it came. The repair stage after routing (``7_eco``) is not changed.
A diode that its hold repair moved would be rerouted with its net, which
``reports/7_eco.freed.txt`` lists, but nothing holds it beside its pin there.
