=====================================================
T13: outlines of release 1.2 with the memory test
=====================================================

Release 1.2 adds a memory self-test, so both outlines were derived again by
the specification's rules. These runs took the RTL from its first version
to the one that was released (commit ``0a61571`` and the commits that place
it), judged each outline at placement and the trial global route, and routed
the last one.

Partition
=========

The partition's outline follows from its scan netlist at 62% of the core
less the banks and their halos, at 4:3, and the locked goal allows 1.13 mm2.
With the first RTL, whose partition kept its own first-failure record and
four copies of every BIST pin register, the outline came out over the goal:

.. list-table::
   :header-rows: 1

   * - RTL
     - scan netlist (um2)
     - outline (um)
     - area (mm2)
   * - release 1.1
     - 386,799
     - 1197.60 x 907.20
     - 1.086
   * - first version, record and count in the partition
     - 419,096
     - 1230.24 x 926.10
     - 1.139
   * - results kept at the top
     - not recorded
     - 1223.52 x 922.32
     - 1.128
   * - one set of pin registers for the four banks (released)
     - 408,432
     - 1221.12 x 918.54
     - 1.122

The five controllers run in the same cycles, so the top's own controller
knows the element and address of every read that a partition reports. The
partition now sends only a miss pulse per failing bank and the lowest failing
bit, and the top keeps the FAIL bits, the first failure and the count of all
20 memories. The controller alone fell from 30,880 to 22,075 um2 in
synthesis for area. The test adds 21,633 um2 to the partition's scan
netlist.

Top
===

The die is the west strip, two partitions, the centre channel and the east
strip wide, and two partitions, the channel and the 19.74 um front-end
margins high. The event banks' test adds 256 capture registers at their
outputs, the compare and the test registers, 52,500 um2 of scan netlist in
all, most of it in the west strip.

.. list-table::
   :header-rows: 1

   * - west strip and test pins
     - die (um)
     - trial-route overflow (tracks)
     - where
   * - 300 um, test pins beside the configuration pins
     - 3012.00 x 1906.38
     - 4,165
     - west strip, at the ends of the gap between the bank columns (up to 245% at 86.4, 1123.2 um)
   * - 330 um, the same
     - 3042.24 x 1906.38
     - 1,681
     - centre channel, x from 300 to 1,200 um
   * - 330 um, test nets held to TopMetal1 and TopMetal2
     - 3042.24 x 1906.38
     - 1,555
     - centre channel
   * - 330 um, test nets held to Metal5 and above
     - 3042.24 x 1906.38
     - 1,695
     - centre channel
   * - 330 um, test pins at the west end of the partition's south edge
     - 3042.24 x 1906.38
     - 234
     - routed: 252 after the first global route, cleared by the router

At 300 um the strip could not hold the test logic, which spilled into the
gap between the bank columns, and the gap's vertical tracks overflowed. At
330 um the overflow moved to the centre channel. There the configuration bus
already took most of the 30 um, and the test's 58 nets to the four partitions
(14 in, 44 out) ran beside it from the west strip to the partitions' middles.
Holding them to the upper layers did not help, because the channel is the
only way to the pins and TopMetal2 has seven tracks in it. With the test pins
at the west end of the south edge, the west partitions' nets leave the
channel at its mouth, and only the east partitions' run along it.

The die is now 1.596:1, against about 3:2, and the floorplan check's band is
1.425 to 1.575. Its height cannot grow, since the channel and the front-end
margins are at their limits, and the strips cannot narrow. The aspect stands
as an open item in ``signoff/pending``.

The routed top of the last row met setup at the slow corner (worst +0.25 ns
in the flow's own report) and hold at the fast corner (+0.07 ns), and its
partition +0.04 ns and +0.05 ns. Sign-off's figures are in run R3.
