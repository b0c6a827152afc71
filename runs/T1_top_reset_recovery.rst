================================================
T1: top placement, reset recovery across the die
================================================

The first placement of the top (flow of commit ``e13c55d``, RTL before
``8a18cc5``) had one failing group, recovery at the crossbar:

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_crossbar.west_columns_q[1][2][5]$_DFF_PN0_
            (recovery check against rising-edge clock clk)
  ...
  wns max -0.59
  tns max -2.90

``rst_n`` arrives 4.0 ns into the cycle, like HRESETn, and had to reach
registers 3.1 mm away in the east strip, and the partitions' own ``rst_n``
pins, within the rest of the cycle. The data paths of the top all met.

The fix is in the RTL (commit ``8a18cc5``). The partitions, the crossbar and
the output stage now take ``rst_n`` through one retiming register, so they
leave reset one edge after cycle 0 with a full cycle for the reset tree. The
AHB-Lite slave, the event map and the sequencer keep ``rst_n`` itself, so an
AHB-Lite transfer in cycle 0 is still taken, which review finding 4 requires.
No port changes its timing, and the bench passed unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - worst group
   * - T1 (before)
     - -0.59 ns
     - -2.90 ns
     - recovery, ``rst_n`` to the crossbar
   * - T2 (after)
     - +0.178 ns
     - 0
     - ``fe_*_frame`` outputs
