====================================
P1: first placement of the partition
====================================

The partition's floorplan was sized from the scan netlist: 387,859 um2 of
standard cells over 625,644 um2 of free core (core less the four banks and
their 10 um halos) gives 62.0%, in an outline of 1199.52 x 907.20 um (4:3).
The plan's 1.31 x 0.98 mm had assumed a 520,000 um2 scan netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization as the plan counts it
     - 62.0%
   * - placed utilization
     - 68.1%
   * - setup WNS / TNS (estimated parasitics)
     - +0.175 ns / 0
   * - Metal5 tracks over each bank free of supply vias
     - 754 of 1,868 (364 crossing wires needed)
   * - bank supply stripes joined to the grid
     - all 200 of each bank
   * - static IR estimate
     - 0.26% VDD, 0.23% VSS (limit 2%)

The worst paths were the ``col_part_out`` ports (0.76 ns budget) and the
fine-delay interpolator. The trial global route found local vertical
congestion only at the ``row_in`` pins of the north-west corner, where the
lanes entered one gcell column. Spreading the lanes onto Metal5 tracks clear
of the banks' supply stripes, at the height of their ``row_out`` twins,
removed it.
