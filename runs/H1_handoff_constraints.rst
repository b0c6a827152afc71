======================================
H1: stand-alone handed-off constraints
======================================

Until now the handed-off SDCs sourced the sign-off command's SDC procedures
to find the mean clock arrival, which the chip team does not have. From
commit ``b9ddcc9`` on, ``make handoff`` writes one SDC for each mode and
corner with the arrival given by value (``doc/integration.rst``, Port
budgets). This run checks that the timer, reading nothing but the hand-off
folder and the kit's Liberty, gives sign-off's worst slack at both levels.

The layouts are those of release 1.0 (``8_final.def`` and ``8_final.gds``
of both levels byte for byte, sha256 ``22614ada...``, ``cc3360c9...``,
``76b442b0...`` and ``9f8ab3ac...``, as in run R1), copied into the build
folder. Whole sign-off runs of both levels on them, with ``-j 4``, gave
SIGNOFF PASS (partition 30 checks in 16 minutes, top 31 in 14). Then, at
commit ``6280f43``, ``make handoff HANDOFF_RUN=H1 PNR_THREADS=4`` wrote
both levels (40 files and the manifest, 1.2 minutes, with the top's views
already written), ``make handoff-timing`` timed the 12 modes and corners (1.0
minute) and ``make handoff-selftest`` passed its 13 cases (17 s).

How the arrival is taken
========================

The sign-off helper picks, for each clock, the register whose arrival
(midway between early and late) is nearest the mean over all registers, and
passes it as ``-reference_pin``. Its reports show that OpenSTA then counts a
``-max`` delay from that register's late arrival and a ``-min`` delay from
its early one, for inputs and outputs alike, with no reconvergence credit.
The top's worst setup path at the slow corner::

  Startpoint: ahb_hwrite (input port clocked by clk)
                              4.0000    7.1680 v input external delay
                              0.0000   10.5904   clock reconvergence pessimism
                                        0.1129   slack (MET)

``flow/handoff_arrival.tcl`` measures the same register and both arrivals
on the final netlist with sign-off's SPEF, reading the mode's constraints
up to the helper's call. It chose sign-off's register in every mode and
corner, once the arrivals were read to 9 digits: at 6, two registers of the
top tied at the typical corner and it took the other one. The values are
written to 1 ps, so a port path can move by up to 0.5 ps. The tolerance is
therefore 1 ps, and any larger difference is a fault of the hand-off.

Results
=======

.. list-table:: Worst slack in ns, hand-off alone against sign-off
   (tolerance 0.001 ns)
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - sign-off
     - difference
     - hold
     - sign-off
     - difference
   * - mbf_partition
     - func
     - slow
     - 0.0936
     - 0.0939
     - -0.0004
     - 0.1954
     - 0.1951
     - +0.0003
   * - mbf_partition
     - func
     - typ
     - 0.4093
     - 0.4093
     - -0.0000
     - 0.1093
     - 0.1096
     - -0.0003
   * - mbf_partition
     - func
     - fast
     - 0.5270
     - 0.5268
     - +0.0002
     - 0.0499
     - 0.0499
     - -0.0000
   * - mbf_partition
     - shift
     - slow
     - 16.1144
     - 16.1148
     - -0.0004
     - 0.1954
     - 0.1951
     - +0.0003
   * - mbf_partition
     - shift
     - typ
     - 17.1209
     - 17.1209
     - +0.0000
     - 0.1093
     - 0.1096
     - -0.0003
   * - mbf_partition
     - shift
     - fast
     - 17.7061
     - 17.7063
     - -0.0002
     - 0.0499
     - 0.0499
     - -0.0000
   * - mbf_top
     - func
     - slow
     - 0.1129
     - 0.1129
     - +0.0000
     - 0.2770
     - 0.2770
     - +0.0000
   * - mbf_top
     - func
     - typ
     - 1.4776
     - 1.4778
     - -0.0002
     - 0.1540
     - 0.1540
     - +0.0000
   * - mbf_top
     - func
     - fast
     - 1.9601
     - 1.9605
     - -0.0004
     - 0.0819
     - 0.0819
     - +0.0000
   * - mbf_top
     - shift
     - slow
     - 4.7569
     - 4.7569
     - +0.0000
     - 0.2770
     - 0.2770
     - +0.0000
   * - mbf_top
     - shift
     - typ
     - 6.5661
     - 6.5661
     - +0.0000
     - 0.1539
     - 0.1539
     - +0.0000
   * - mbf_top
     - shift
     - fast
     - 7.0700
     - 7.0700
     - +0.0000
     - 0.0819
     - 0.0819
     - +0.0000

Every row is within 0.4 ps. The worst setup paths of the partition (recovery
of ``rst_n``, and ``scan_en`` in the shift mode) and of the top at the slow
corner (``ahb_hwrite``) start at ports, so the arrival values are what these
rows check. Setup here covers recovery and hold covers removal, as in
sign-off's figures.

The target fails on a bad input. In the self-test the partition's func slow
SDC with ``clk_late`` 0.1 ns too high gave::

  mbf_partition func slow -0.0064 0.0939 -0.1004 0.1954 0.1951 +0.0003 FAIL: setup over the tolerance

and the same SDC removed gave ``FAIL: missing file``, both with exit 1.

Not checked
===========

- The hand-off is timed with the same timer as sign-off. Another timer
  may read ``-reference_pin`` budgets and derates differently, which the
  values by number avoid but this run can't show.
- Only the worst slack of each mode and corner is compared, not every
  path or the other checks of sign-off (clocks, electrical).
