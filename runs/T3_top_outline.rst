=============================================
T3: top outline against the crossbar's wiring
=============================================

The requirement asks for an outline of about 3:2. With the partitions at
1197.6 x 907.2 um (4:3, fixed) within 20 um of the north and south edges, the
die is about 1884 um high, so 3:2 means about 2826 um wide. After two
partitions and a 29.76 um channel, 400.6 um is left for both strips. The west
strip cannot go below 259.2 um (two upright event-bank columns of 118.78 um
with their halos), which leaves at most 141 um, about 265,000 um2, for the east
strip. Its cells alone take 400,000 um2 (151% before any wiring).

The crossbar's 784 captured bits each fan out to 32 channel selects (25,088
AND-OR terms), so the east strip is limited by wiring. Each row below is a
placement and trial global route of the top with the partition's views
(flow of commit ``e13c55d`` with the changes listed; overflow in tracks):

.. list-table::
   :header-rows: 1

   * - east strip and change
     - east overflow
     - die overflow
     - gcells over 100%
     - placed WNS (ns)
     - trial-route WNS (ns)
   * - 450 um, ``ch_*`` pins centred (run T2)
     - 26.5k
     - 46.9k
     - 9.6%
     - +0.178
     - -3.08
   * - 340 um, pins spread
     - 66.0k
     - 123.7k
     - 28.4%
     - -0.786
     - -1.38
   * - 450 um, pins spread
     - 31.1k
     - 50.0k
     - 9.2%
     - +0.251
     - -0.33
   * - 450 um, placement density 0.6
     - 26.3k
     - 179.9k
     - 46.1%
     - +0.104
     - -0.86
   * - 450 um, capture registers fenced at their pins
     - 30.7k
     - 61.0k
     - 13.1%
     - +0.484
     - -0.55
   * - 450 um, rows in the edge bands, pin escape band
     - 16.5k
     - 24.0k
     - 7.9%
     - +0.080
     - +0.086
   * - 400 um
     - 33.4k
     - 41.5k
     - 9.4%
     - +0.141
     - -0.09
   * - 500 um
     - 5.8k
     - 17.7k
     - 1.9%
     - +0.337
     - -0.02
   * - 550 um
     - 14.4k
     - 22.9k
     - 3.5%
     - +0.256
     - +0.23

Below 500 um the east strip's overflow roughly doubles every 50 um; above it,
nothing improves. Spreading the crossbar (lower density, fences at the pins)
adds wire and makes it worse. The front-end congestion of run T2 came from
the port buffers crowding the channel mouths, because the halo cut had left no
rows in the edge bands; rows there removed it.

The outline is therefore 3225.12 x 1883.70 um (6.08 mm2, 1.71:1), with a
300 um west strip and a 500 um east strip (commit ``4086757``). The 3:2 target
is open. Reaching it needs a smaller crossbar, for example one that selects
four channels a cycle in step with ``ch_data`` (3,136 select terms instead of
25,088, with a second set of 784 capture registers), which is an architecture
change for review; its estimate halves the strip, still short of 3:2.

The remaining overflow (18.5k tracks) was in the centre channel, from the
configuration bus and the top's scan chain, stitched by rows across the whole
die and crossing the channel 35 times.
