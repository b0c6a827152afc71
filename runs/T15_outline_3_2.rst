=======================================
T15: the top at 3:2 by a taller outline
=======================================

Release 1.3's top is 3042.24 x 1906.38 um (1.596:1). Release 1.4 keeps the
width, the partition block and every port's edge and order, and makes up the
height with margins at the north and south edges (specification,
Floorplan). The runs below laid out the top from the scan netlist of
release 1.3 (synthesis unchanged) with the partition's final views, at
8 threads, and were judged at the trial global route of the placement and at
the global route after the repairs in the route stage. The partition was
rebuilt by the same scripts three times and gave run R4's DEF each time
(md5 ``c45fc690``).

What changed in the flow:

- The margin follows from the outline instead of the 20 um rule of release
  1.3 (``edge_margin``, checked against 3:2 within 2% in the floorplan).
- Hard placement blockages cover each margin across the whole die beyond the
  two rows next to the partitions (``port_buffer_rows``).
- Each front-end port buffer is placed beside its partition pin after the
  ports are buffered, since the margin between the pin and the die edge is
  blocked.
- The event banks keep their places about the centre channel
  (``bank_gap``), and the extra height goes to the west strip's outer ends.
- The route stages report the front-end, event-bank and
  partition-to-crossbar groups at each corner (``reports/*.paths.txt``).

First outline: margins of 80.22 um
==================================

At exactly 3:2 (3042.24 x 2027.34 um) the trial route of the first placement
overflowed by 1,270 tracks, all of it along the centre channel, where run R4's
placement reads 325 at the same trial. Neither the grid nor the channel
differs from release 1.3's about the partitions (the TopMetal2 straps sit
0.48 um off their 1.3 places, the rows and tracks exactly on them), and the
placement is alike (the same count of signals from the west strip into the
channel's west mouth, 136 to 139 against R4's 138). The route stage's global
route then failed after the repairs on the global routes:

    [WARNING GRT-1285] 348 nets must cross the edge of the area from (331.2, 986.4)
    to (1540.8, 1029.6) um, but at these settings the router counts 246 tracks
    across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

Runs on that outline, each through the route stage's global route:

.. list-table::
   :header-rows: 1

   * - variant
     - trial route (total congestion)
     - route stage
   * - placer's own draw
     - 1,270
     - failed, 348 nets across the west mouth
   * - without the margin blockages
     - 1,385
     - not routed
   * - setup repair keeping design repair's buffers
     - 1,266
     - not routed
   * - placement draw 2
     - 266
     - failed, 283 nets
   * - draw 2, east partitions' configuration and test nets held to Metal5 and above
     - 266
     - global route passed, detailed route left 17,692 violations (a third of the wire off the tracks)
   * - draw 3
     - 274
     - failed, 277 nets
   * - draws 4, 5 and 6
     - not read
     - failed (244 nets and 216% at the north banks' inner end; 258; 316)

The first global route of the route stage passes in every case. It is the
incremental route after the setup repair and about 1,700 hold buffers that
finds the west mouth full. At that first route, release 1.3's placement reads
a total congestion of 225 and draw 4's 372.

Second outline: margins of 70.14 um
===================================

Release 1.3's margin grows here by 50.4 um, the first step that keeps the
centre channel where it was on the global router's 7.2 um grid and the
partitions' pins on the 0.42 um tracks, with the TopMetal2 straps moved to
within 1.6 um of their 1.3 places. The die is 3042.24 x 2007.18 um (6.106
mm2, 1.516:1).

.. list-table::
   :header-rows: 1

   * - variant
     - trial route
     - route stage
   * - placer's own draw
     - 1,291
     - routed, 0 violations, setup -0.024 ns, hold +0.076 ns (slow, flow extraction)
   * - draw 2
     - not read
     - failed, 348 nets
   * - draw 3
     - not read
     - routed, 0 violations, setup -0.045 ns; after the ECO -0.031 ns on the preload path
   * - straps left at release 1.3's offset (placer's draw)
     - 1,368
     - not routed

Two of three draws route at 70.14 um and none of six at 80.22 um, so the
layout takes 70.14 um with the placer's own draw. The trial route does not
foretell the route stage here: the draw that routed read 1,291 at the trial.
The cause of the difference between the two outlines is not settled. The
centre channel stays at its capacity in every layout since release 1.2, so
a later change of the top may need another look at this.
