================================================
C1: the swap flag as a metal-only change, trials
================================================

Release 1.5 makes STATUS bit 4 (SWAPPED) on the spare cells of release 1.4's
routed top (run R5, design ``9f84ddd``). Every trial below started from a
copy of R5's routed top (``7_eco.odb``, top DEF md5 ``2c48c8a4``) and ran the
change stage (``flow/eco_change.tcl``) with ``eco/mbf_top.tcl`` at 4 or 8
threads. Each was judged by ``flow/eco_compare.py`` against R5's DEF of the
same stage, and the last ones by sign-off's checks of the ECO configuration.
Before any trial the main build was rebuilt with the new spares check and
gave R5's DEFs to the byte (partition ``c45fc690``, top ``2c48c8a4``).

Why the router moved other nets
===============================

The first change stage rerouted the 22 nets whose pins the change moved and
85 other nets, with wires on every layer up to TopMetal2. Holding the nets
within 30 um of the change as special nets still left 48 others moved, all
of them in the centre channel (y 976 to 1019 um), 700 um and more from the
change. Three more runs found the cause:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - n1
     - one detailed route of R5's routed top, no edit
     - 40 nets rerouted, 107 TopMetal1 and 24 TopMetal2 items among them
   * - n2
     - the same with the router's own antenna step off
     - the same 40 nets
   * - n3
     - the router's check alone on the same wires
     - 0 violations
   * - g1
     - guides after the change's incremental global route
     - only the 20 touched nets with wires got new guides

The router's clean-up windows rework the crowded centre channel on every
call, whether anything changed there or not, and which nets they take
differs from call to call (n1 and the 30 um trial share 16 of their 40 and
48). The change stage therefore holds every routed net that the change does
not touch. Release 1.3's repair ECO, which rerouted only the repaired nets
at first, met the same reworking and was left with shorts in the channel,
which is why it reroutes every signal wire. That stage is part of the main
build and stays as it is, since the main build must rebuild release 1.4.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change stage
     - nets with pins changed / other nets rerouted
     - masks changed
   * - x1
     - touched nets rerouted, nothing held
     - 22 / 85
     - all 13 metal and via layers
   * - x2
     - nets within 30 um held, their own wires left attached
     - stopped: 45,470 cut shorts, each held via seen twice
     -
   * - x3, x4
     - the same with the held nets' wires detached; antenna repair outside
       (x3) and inside (x4) the hold
     - 22 / 48, all in the centre channel
     - 13
   * - x5
     - x4 without the layer ranges of chosen nets
     - 22 / 48
     - 13
   * - x6
     - every routed net held but those over the change's pins
     - 22 / 1
     - Metal1 to Metal5, Via1 to Via4
   * - x7
     - x6 with hreadyout_q's polarity fixed and scan enable from
       ``rebuffer3082``, new wires on Metal2 to Metal5
     - 22 / 3
     - 11, with 11 TopMetal1 and 7 TopVia1 items of ``net3082`` gone
   * - x8
     - scan enable from ``fanout7118`` instead
     - 22 / 1
     - Metal1 to Metal5, Via1 to Via4 (9 of 13)

The first ECO netlist (x6's change) failed two of sign-off's checks:

    fail registers: 1 of 3146 registers' next states differ from the synthesised
    netlist: u_ahb_slave.hrdata_q[4]
    fail fanout/shift/slow_1p08V_125C: 1 pins over; worst rebuffer3058/X 9 (at most 8)

``hreadyout_q`` resets to 1, so its flop holds the complement and its value
is the output of the inverter after it (``net5079``), and the read term had
taken the flop's output. The flag's scan enable had been put on
``ignored_q``'s branch of ``scan_en``, which already drove eight pins. x7
fixed both and took the next branch, whose TopMetal1 wires the new route of
that net removed, so x8 takes a branch with four loads and no wires above
Metal5.

Sign-off of x8
==============

The ECO configuration's logic, layout and timing checks on x8's layout
(commit ``90aaed0``, ``--only`` the checks below, ``build/signoff/eco_layout``):

    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed

The frozen check gives ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` of 0 and ``nets_rerouted`` of 23. The goals check
failed only for the bench figures, which that run did not measure.

Worst setup slack fell from R5's +0.079 to +0.063 ns, on the same path, the
memory test's word register's recovery from the retimed reset. Two buffers
of that reset's tree in the west strip are 11 and 7 ps slower, since the
read term's new wires at group 3 run beside the first one's net (50.5 fF
before, 55.3 fF after, flow extraction). The event banks' read data into
``hrdata_q[25]`` lost 44 ps the same way, beside ``rebuffer721``'s net
(128.4 to 135.6 fF), and reads +0.106 ns flat. Both stay over the +0.05 ns
floor.

Not done
========

- No trial put the read term's NOR2 in group 5 and the final NOR2 in
  group 3, which would have lengthened the path from the event banks to
  ``hrdata_q[4]`` instead.
- The repair ECO of the main build still reroutes every signal wire.
