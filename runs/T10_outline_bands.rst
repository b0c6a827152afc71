====================================================
T10 and T11: event banks in bands for a 3:2 outline
====================================================

The top is 3225.12 x 1883.70 um (1.71:1) with two upright columns of event
banks in a 300 um west strip and the crossbar in a 500 um east strip (run T3).
Since the east strip cannot narrow, two trials tried to reach about 3:2 by moving
event banks out of the west strip into bands along the die's long edges, so
that the die gains height instead of width. Both trials take the partition's
views of run P5 and the flow of the commit named, with the functional SDC.

T10 (commit ``c630dc7``) keeps banks 0 and 1 upright in one column at the
west edge, in a 200 um strip, and lays banks 2 and 3 flat (R0, pins south) in
a north band 155 um high. Bank 2 sits over the centre channel and bank 3 at
the east end, so that neither covers the north partitions' front-end pins.
Metal5 straps cross the flat banks' upright Metal4 supply pins and join the
TopMetal1 straps. The outline is 3125.28 x 2018.94 um, 6.310 mm2, 1.548:1.

T11 (commit ``726b45f``) lays all four banks flat, two in a north band and
two in a south band, and keeps the 200 um west strip for the AHB-Lite slave,
event interface and sequencer. The outline is 3125.28 x 2155.02 um,
6.735 mm2, 1.450:1.

.. list-table:: Slow corner; overflow in tracks at the trial global route
   :header-rows: 1

   * - run
     - outline
     - placed WNS (ns)
     - trial-route WNS (ns)
     - overflow
     - WNS after the tree (ns)
     - WNS routed (ns)
   * - T9 (adopted)
     - 1.712:1, 6.075 mm2
     - +0.071
     - +0.316
     - 43
     - +0.063
     - -0.210
   * - T10
     - 1.548:1, 6.310 mm2
     - -0.407
     - -0.411
     - 85
     - -0.286
     - -1.415
   * - T11
     - 1.450:1, 6.735 mm2
     - -1.506
     - -1.465
     - 14,719
     - -1.421
     - not routed

The wiring of T10 was fine (85 tracks over, most at the mouth of bank 2's
pins), but its timing was not. The four banks share the AHB-Lite read path:
a bank's data leaves 5.4 ns after its clock at the slow corner, which leaves
about 2.2 ns to reach the slave's ``hrdata_q`` registers through the read
multiplexer. With the banks spread from the west edge to the east end of the
north band, no place for those registers is near all four. After the tree,
the worst paths from each bank's ``A_DOUT`` were:

::

   bank 0 DOUT worst: -0.069 to u_ahb_slave.hrdata_q[23]/D
   bank 1 DOUT worst: -0.263 to u_ahb_slave.hrdata_q[25]/D
   bank 2 DOUT worst: -0.250 to u_ahb_slave.hrdata_q[17]/D
   bank 3 DOUT worst: -0.286 to u_ahb_slave.hrdata_q[17]/D

The address phase reaches bank 2's ``A_MEN`` and ``A_ADDR`` combinationally
from the ports (4.0 ns budget, 1.45 ns of decode, the bank's 1.15 ns setup),
which missed by 0.41 ns at the trial route and 1.07 ns once routed. Routed,
the crossbar's ``channel_q`` paths and the south-east partition's ``fe_data``
inputs also missed by about 0.9 ns, as the wider die stretched their nets.
The ECO stage was not judged, since no margin repair takes back 1.4 ns.

T11 spreads the banks further and also overflowed by 14,719 tracks around
the centre channel, so it was stopped after the trial route.

Both trials fail for one reason. The event banks must stay within about 1 mm
of one point, since the read data and the address phase are not registered
at the banks, and two upright columns facing each other are the most compact
way to stand four 784 um banks. Together with run T3 (no east strip under
500 um routes with the crossbar of that time), these are three attempts at
the outline with the floorplan alone. The way left was a crossbar that
selects only each output slot's four channels, which narrows the east strip
(run X1).
