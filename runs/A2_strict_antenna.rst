==================================================
A2: strict antenna deck on the 1.574:1 top
==================================================

The probe of run A1 was repeated on the new top: the kit's antenna deck, run
by hand on the top's flat GDS (partitions included), with the credit for
connected diffusion removed except for diodes larger than 0.16 um2. The
deck copy was made as in run A1 and is not kept in the project; the check
is not part of CI or sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - GDS sha256
     - markers
     - time
   * - T12 (commit ``87ca843``)
     - ``f1de0a0d...``
     - 0 of 31 rules
     - 13.5 min
   * - release 1.0 (the layout of run R1)
     - ``9f8ab3ac...``
     - 0 of 31 rules
     - 14.2 min

The two TopVia2 markers of run A1 were at a hold buffer in the west strip
of the T9 layout, which is gone: the top was laid out anew, and neither
layout since marks anything. Nothing was repaired for them.
