=========================================
P2: partition, trial tree, route and fill
=========================================

The partition was taken through the tree, detailed routing and fill at the
slow corner only (flow of commit ``e13c55d``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0
   * - setup WNS / TNS (extracted)
     - -0.09 ns / -1.63 ns
   * - hold WNS (slow corner)
     - +0.112 ns
   * - tree skew
     - 195 ps with a skew bound, 680 ps without
   * - utilization after tree and fill
     - 72.3%

The failing paths were the ``col_end`` outputs, whose budget at the pin is
1.0 ns from the register. The tree builder, left unbounded, traded skew for
slack and reached 680 ps, which the port-skew rule of sign-off does not allow;
a skew bound in a hook of the tree stage brought it to 195 ps. The fast corner
was not loaded, so hold at the fast corner was not repaired in this run.
