=============================
T2: top placement and outline
=============================

With the retimed reset (commit ``8a18cc5``) the top placed with WNS +0.178 ns
and no negative slack. The die is 3179.04 x 1873.62 um (5.96 mm2), the four
partitions in a 2 x 2 array with channels of 29.76 and 29.82 um, the
channels snapped down to the routing pitch to stay within 30 um.

The east strip was widened from the plan's 0.30 mm to 0.45 mm. At 0.30 mm,
and also at a placement density of 0.55, the crossbar spilled into the west
strip, which it can reach only over the partitions on TopMetal2. At 0.55 mm
the congestion did not improve, so the crossbar is limited by its wiring,
not its area. The outline is therefore 1.70:1 rather than the required
"about 3:2". This is listed as open.

The trial global route found 9.6% of the gcells over capacity, mostly in the
east strip and along the partitions' front-end pin edges, and an estimated
WNS of -3.08 ns on ``fe_*`` paths from the detours there.

The event banks join the grid through the strip's TopMetal1 straps. Upright
banks' Metal4 supply pins run east to west, parallel to Metal5, so Metal5
straps cannot cross them.
