==========================================================
A1: antennas across the partitions' edges, strict deck
==========================================================

Sign-off's antenna check reads the router's view, in which the partitions'
abstracts carry no antenna values for some pins, and the kit's own antenna
deck credits a gate with its driver's diffusion even where only a higher
metal joins them. To look for what both can miss, the kit's antenna deck was
run by hand on the top's flat GDS (partitions included) with the credit of
connected diffusion removed except for diodes larger than 0.16 um2. It
took 21 to 25 minutes a run on one core. The script is not kept in the
project, and the check is not part of CI or sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - markers
   * - run T8 (commit ``4f1333f``)
     - 0 of 31 rules
   * - run T9 (commit ``dc194e2``)
     - 2, both Ant.d_TopVia2 (TopVia2 area to gate area, limit 20), at
       (162.9, 552.9) and (162.9, 554.9) um: the input of the hold buffer
       ``hold16836`` on the data net of ``u_event_map.u_bank_1`` pin
       ``A_DIN[53]`` in the west strip, which the router took up to
       TopMetal2. The deck gives the value 14.8 with each marker; why a value
       under the limit is marked was not found out. Not repaired.
