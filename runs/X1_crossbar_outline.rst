==================================================
X1: a held-set crossbar and a 240 um east strip
==================================================

With the floorplan alone the top could not reach about 3:2 (runs T3, T10 and
T11). The crossbar loaded 32 channel registers in one cycle, each from a
56-way AND-OR select, so every captured bit fanned out to 32 terms (25,088 in
all), and its wiring needed a 500 um east strip. The crossbar now copies the
captured ends and the selects into a held set once a period and selects only
the four channels of the current output slot each cycle (3,136 terms). The
specification changed first and was reviewed against the requirements alone
(``doc/design_review.rst``, findings C1 to C8), then the RTL (commit
``1500e51`` and the three after it). The bench passes unchanged, latency 21
and 8 cycles a sum.

Synthesis of the top went from 31,064 cells (1,925 flops) to 7,260 cells
(2,653 flops) at commit ``0632abc``; the partition is unchanged.

Each row below is a trial of the top with the partition's views, judged at
the trial global route (overflow in tracks, slow-corner WNS with estimated
parasitics) and, where it went further, after the tree and routing:

.. list-table::
   :header-rows: 1

   * - east strip and change
     - overflow
     - trial-route WNS (ns)
     - later
   * - 200 um, slot multiplexer, select registers free
     - 2,126
     - -0.131
     - the 576 select registers sat by the sequencer; their wires and gated clock crossed the centre channel
   * - 200 um, 576 select registers held at the strip's centre
     - 1,508
     - -1.289
     - the sequencer's phase drove the selection across the die
   * - 200 um, slot number registered in the crossbar
     - 725
     - -1.440
     - slot multiplexer and decoder in series ahead of the AND-OR
   * - 200 um, held selects moved on a slot a cycle
     - 380
     - -0.501
     -
   * - 240 um, the same
     - 53
     - -0.055
     - the packed select registers closed the strip's middle to vertical wires
   * - 240 um, only the 192 held selects held, at a quarter density
     - 19
     - +0.587
     - +0.181 after the tree; global route failed after 2,807 hold buffers
   * - 220 um, the same
     - 65
     - -0.248
     -
   * - 200 um, the same
     - 1,120
     - -0.560
     -

At 240 um the routing stage first failed. The diodes that the flow puts at
every gate a partition drives were legalized together with everything else;
in the crowded east strip that moved cells by 12% of the wire length, and the
crossbar's gated clocks reached their capture registers 0.3 ns later at the
fast corner, so hold repair added 2,807 buffers and the incremental route
overflowed. With only the diodes legalized (commit ``145d5ce``) the stage
routed with setup +0.154 ns and hold +0.076 ns, but the ECO left the lanes'
select decoders at -0.158 ns. Each lane now keeps its current select decoded
in 56 one-hot bits, loaded a cycle ahead (commit ``0632abc``).

Two more misses came to light only in the whole sign-off (run T12) and were
fixed in the constraints and the ECO's load margin; the final layout is that
of release 1.0 (run R1).

The die is 2964.96 x 1883.70 um, 5.585 mm2 and 1.574:1, against 3225.12 x
1883.70 um, 6.075 mm2 and 1.712:1 before. The outline target is met, and the
row ``outline_aspect`` left ``signoff/pending``.
