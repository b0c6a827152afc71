=====================================
T7: the top's routed layout closed
=====================================

Runs on the placed top of run T6 (commit ``2912008``, partition of run P3),
each taking the stages from the one that changed, with sign-off's slack,
electrical, routing, antenna and clocks checks (``signoff run ... --only``)
on each layout that reached GDS. Slack is at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - flow (ECO stage)
     - sign-off checks
   * - 1
     - ECO antenna repair at a margin of 15 instead of 30
     - stops, the same antenna violation (identical report)
     - -
   * - 2
     - the west partitions' tied inputs on Metal2 to Metal5 instead of
       TopMetal1 and TopMetal2
     - route and ECO clean, 0 antenna violations; recovery +0.21 ns
     - slack fails: recovery -0.046 ns, ``rst_n`` to the sequencer's
       ``phase_q`` (3 endpoints); electrical fails: 307 fF at a repair
       buffer (limit 300)
   * - 3
     - 2, and buffers in front of the partitions' clock pins (tree stage
       and ECO)
     - partitions' registers from -0.343 to -0.120 ns off the top's mean
     - -
   * - 4
     - 3, and the kit's cut resistances in the flow's extraction
     - recovery -0.01 ns
     - slack fails: recovery -0.030 ns, the same 3 endpoints; electrical,
       routing, antenna and clocks pass
   * - 6
     - 4, and the ``rst_n`` express net
     - recovery +1.05 ns
     - slack passes (48 of 48); electrical fails: an SRAM output
       (``u_bank_1``, ``A_DOUT[52]``) drives 68.26 fF (limit 64)
   * - 7
     - 6, and slew and load repair with a 10% margin in the ECO
     - clean
     - all five pass: setup +0.174 ns, hold +0.070 ns (fast)

Causes found on the way:

- The antenna violation of run T6 was on a net that the place-and-route tool's tie handling
  drives from a buffer west of the event banks. Routed on the top layers,
  the Metal5 at the partition pin met its driver only through TopMetal1, and
  the diodes placed for the pin were legalized 130 um away, beside the
  driver. On Metal2 to Metal5 the wire reaches its driver on the layer that
  crosses the bank.
- The flow's extraction ran after the platform's RC script, which sets the
  cut resistances to a tenth of the kit's. Sign-off extracts with the
  kit's. That was the 0.15 to 0.3 ns by which the flow had read the top's
  long paths better than sign-off. With the kit's cuts the flow reads the
  worst path 0.02 ns worse than sign-off.
- ``rst_n`` enters at the west edge, and the placer puts the sequencer's
  three phase registers at the east edge, next to most of their loads.
  Repair reached them through 24 ``buf_16`` 135 um apart (3.2 ns). The
  express net (one ``buf_16`` at the pin, one wire on TopMetal1 and
  TopMetal2, a ``buf_8`` at each group of far loads) brings that path from
  -0.33 ns to +1.11 ns at the global route.
- The ECO's balancing of the partitions' clocks measures each added buffer
  on a net whose extracted parasitics the insertion drops, so it counts one
  buffer as about 0.1 ns more than it gives. The partitions' registers
  end about 0.09 ns ahead of the top's mean at the slow corner (see run T8).

The top's ``scan_en`` is timed at speed in the flow only (sign-off holds it
constant in both modes). Its paths to the partitions' ``scan_en`` pins and
to some scan-enable pins of the crossbar miss that aim by up to 0.10 ns in
the flow; no sign-off mode times them.
