=============================
Tapaculo-MBF specification
=============================

Tapaculo-MBF is the micro-beamformer core of a matrix-probe ASIC on IHP SG13G2.
One die serves 16 x 12 transducer elements. Every 8 cycles of the fabric clock
(125 MHz, or 142.9 MHz in the 143 MHz speed grade) it takes one 10-bit sample
from each element, delays each sample by a
programmed amount, adds the delayed samples onto configurable row and column
buses, and sends 32 channel sums of 14 bits to the cable serializers. The
configuration of each acquisition event comes from an event map written over
AHB-Lite. A sequencer, triggered by the cable controller, swaps it in at a
period boundary. A built-in self-test of the 20 SRAM macros is started and
read over AHB-Lite.

This document is the block's specification. The ports and registers, with every
outcome that verification needs, are in the Tapaculo-MBF interface. The
reference model in ``model/`` follows this document.

Levels, clocks and names
========================

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``mbf_top``
     - ``design.json``, ``signoff/mbf_top.toml``; ``signoff/mbf_top.grade_143.toml`` for the 143 MHz grade
   * - partition level
     - ``mbf_partition``
     - ``designs/mbf_partition.json``, ``signoff/mbf_partition.toml``; ``signoff/mbf_partition.grade_143.toml`` for the 143 MHz grade; hardened once, placed four times
   * - partition instances
     - ``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``
     - NW and NE in R0, SW and SE in MX
   * - fabric clock
     - ``clk``, 8.0 ns (125 MHz grade) or 7.0 ns (143 MHz grade)
     - partitions, AHB-Lite, sequencer, crossbar, output stage; see Speed grades
   * - event clock
     - ``clk_evt``, 50.0 ns
     - event interface only, asynchronous to ``clk``; 50.0 ns or longer, and at least two ``clk`` periods (see Clock ratio)
   * - resets
     - ``rst_n``, ``rst_evt_n``
     - active low, asserted asynchronously; ``rst_n`` released synchronously to ``clk``, ``rst_evt_n`` through a reset synchronizer
   * - modes
     - ``func``, ``shift``
     - shift: both clocks at 40.0 ns, ``scan_en`` = 1 while shifting, its change timed as a port
   * - sizing parameter
     - ``COLS`` in ``mbf_pkg``
     - element columns per partition, 8

``COLS`` is 8 in this release. The partition then holds four tile columns, a
sample period is 8 cycles, and each partition has four delay banks.

Speed grades
============

The block comes in two speed grades, which differ only in the period of
``clk``. Each element is sampled once every 8 cycles, so the period sets the
element sample rate, and a matrix probe with a higher centre frequency needs a
higher rate than the 15.6 MHz of the 125 MHz grade. The 143 MHz grade runs
``clk`` at 7.0 ns for such probes. Every time that follows from a fixed number
of cycles scales with the period:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - 125 MHz grade
     - 143 MHz grade
   * - ``clk`` period
     - 1
     - 8.0 ns (125 MHz)
     - 7.0 ns (142.9 MHz)
   * - sample period, element sample rate
     - 8
     - 64 ns, 15.6 MHz
     - 56 ns, 17.9 MHz
   * - span of the coarse delay (128 periods)
     - 1,024
     - 8.2 us
     - 7.2 us
   * - step of the fine delay (a quarter sample)
     - 2
     - 16 ns
     - 14 ns
   * - largest latency L
     - 21
     - 168 ns
     - 147 ns
   * - memory test, from the START write until DONE reads 1
     - 7,691
     - 61.5 us
     - 53.8 us
   * - ratio of the ``clk_evt`` period (50.0 ns) to the ``clk`` period
     -
     - 6.25
     - 7.14

One layout serves both grades. It is laid out for 7.0 ns in release 1.4's
outline and signed off twice, at 7.0 ns against the grade's limits and at
8.0 ns against the limits of this specification. A part is used at one grade
or the other, set by the clock that the chip gives it. Nothing in the RTL
selects the grade, and no register or pin reports it.

Everything counted in cycles is the same at both grades: 8 cycles per sum, the
one-cycle tile step, the slot order and memory schedule, the event record and
the latency L of every element and output slot (21 cycles at most). The
console aligns 12 dies on the measured latency, so L must not differ between
the grades. Software sees the same register map, the same STATUS, the same
AHB-Lite wait states and collisions, the same preload and the same memory
test, cycle for cycle, and the same reset behaviour. What it sees in time
scales: the sample rate, the delay span, the test time and the length of an
AHB-Lite transfer (a read's data phase, with its wait state, takes 16 ns at
8.0 ns and 14 ns at 7.0 ns). The event clock ``clk_evt`` (50.0 ns) and the
scan shift clock (40.0 ns) do not change.

The period of the 143 MHz grade is set by the SRAM read. At the slow corner
the macro's clock-to-output is 5.15 to 5.46 ns over its load range, so with 5%
OCV and 240 ps of setup uncertainty a read-data register at the macro's pins
needs about 5.9 ns. The grade was therefore set at 7.0 ns rather than 6.67 ns
(150 MHz), which would leave too little margin over that read.

Two measures close the shorter period without a change of any cycle figure.
The memory test's controller holds the bit of the fail-path check decoded, in
a 64-bit one-hot register loaded with the start pulse, instead of decoding
INJECT_BIT in the compare cycle. This RTL was proved equivalent to release
1.5's. The event banks' read data reaches the AHB-Lite read-data register and
the preload register in time because the layout clocks those two registers
later in the tree, so no wait state or preload cycle is added.

Elsewhere in this specification a time in ns or us that follows from ``clk``
is given at 8.0 ns, the 125 MHz grade's period, unless both grades are
named. The layout and power figures of earlier releases were measured at
8.0 ns.

Budgets
-------

Each fabric interface of the top keeps its share of the period, and the other
bounds are fixed or counted in fabric periods. Budgets count from the mean
clock arrival at the block's registers, and every minimum is 0.0 ns.

.. list-table:: Top-level budgets and bounds (ns)
   :header-rows: 1

   * - ports or paths
     - rule
     - 125 MHz grade
     - 143 MHz grade
   * - ``fe_*`` in and out
     - 65% of the period
     - 5.2
     - 4.55
   * - ``ch_data``, ``ch_frame`` out
     - 45% of the period
     - 3.6
     - 3.15
   * - ``ahb_*`` in and out
     - 50% of the period
     - 4.0
     - 3.5
   * - ``rst_n`` in, and the scan chains in the functional mode
     - the AHB-Lite budget
     - 4.0
     - 3.5
   * - ``evt_*`` in and out, on ``clk_evt``
     - fixed
     - 25.0
     - 25.0
   * - ``scan_en``, and the scan chains in the shift mode
     - fixed, at the 40.0 ns shift clock
     - 20.0
     - 20.0
   * - crossings between ``clk`` and ``clk_evt``, both ways
     - one fabric period
     - 8.0
     - 7.0
   * - ``rst_n`` into the ``clk_evt`` domain
     - two fabric periods
     - 16.0
     - 14.0
   * - ``rst_evt_n`` to every endpoint
     - one fabric period
     - 8.0
     - 7.0

The margins do not change with the grade: 240 ps of setup and 50 ps of hold
uncertainty, 5% OCV on cells and nets, a slack floor of +0.05 ns at every
corner and mode, and at most 0.15 ns of skew between partitions that exchange
sums.

The partition's budgets follow from the top's and from fixed terms, which are
a register's 1.0 ns from clock to pin, the channels' wire and the 0.15 ns of
skew. A fixed term keeps its value at both grades, so the time left inside the
partition shrinks by the whole 1.0 ns where the budget is fixed.

.. list-table:: Partition budgets (ns)
   :header-rows: 1

   * - ports
     - rule
     - 125 MHz grade
     - 143 MHz grade
   * - ``fe_data`` in, ``fe_gain`` and ``fe_frame`` out
     - the top's front-end budget
     - 5.2
     - 4.55
   * - ``row_in``, ``col_fwd_in`` in
     - 1.0 from the neighbour's register, 0.4 of channel, 0.15 of skew
     - 1.55
     - 1.55
   * - ``row_out``, ``col_end`` out
     - the period less 1.0
     - 7.0
     - 6.0
   * - ``row_fwd_out``, ``col_fwd_out`` out
     - 2.0 for the east strip's wire and the crossbar's capture register
     - 2.0
     - 2.0
   * - ``col_part_out`` out
     - the period less 1.0
     - 7.0
     - 6.0
   * - ``col_part_in`` in
     - 1.0 from the register, 0.1 of channel, 0.15 of skew
     - 1.25
     - 1.25
   * - ``sync``, ``cfg_*`` in
     - the period less 2.0
     - 6.0
     - 5.0
   * - ``bist_inject*`` in
     - the period less 2.0
     - 6.0
     - 5.0
   * - ``bist_start`` in
     - the period less 3.0, since it also opens the controller's clock gate
     - 5.0
     - 4.0
   * - ``bist_done``, ``bist_miss*`` out
     - the period less 1.0
     - 7.0
     - 6.0
   * - ``rst_n`` in
     - the top's AHB-Lite budget and 1.0 of wiring
     - 5.0
     - 4.5
   * - ``scan_en``, ``scan_in``, ``scan_out`` in the functional mode
     - the top's AHB-Lite budget and 1.0 of wiring
     - 5.0
     - 4.5
   * - ``scan_en``, ``scan_in``, ``scan_out`` in the shift mode
     - the top's 20.0 and 1.0 of wiring
     - 21.0
     - 21.0

With the forward registers' fixed 2.0 ns, for example, up to 1.3 mm of wire
inside the partition has 6.0 ns at 8.0 ns and 5.0 ns at 7.0 ns.

Element array and partitions
============================

The die is divided into four quadrants of 8 x 6 elements, one per partition.
Inside a partition, element coordinates are (x, y) with x = 0 to 7 from west to
east and y = 0 to 5 from the front-end edge towards the die's centre line. The
quadrant is eight tiles of 2 x 3 elements. Tile (c, r) has tile column c = 0 to
3 and tile row r = 0 or 1, and holds elements x = 2c, 2c + 1 and y = 3r to
3r + 2. Its tile index is t = 4r + c. Inside a tile, element e = 2 * (y - 3r) +
(x - 2c) runs from 0 to 5.

The SW and SE partitions are mirrored (MX), so their front-end edge is the
south edge of the die. Die column X runs 0 to 15 from west to east and die row
Y runs 0 to 11 from north to south:

.. list-table::
   :header-rows: 1

   * - partition
     - index P
     - die column
     - die row
   * - NW
     - 0
     - x
     - y
   * - NE
     - 1
     - 8 + x
     - y
   * - SW
     - 2
     - x
     - 11 - y
   * - SE
     - 3
     - 8 + x
     - 11 - y

Samples are 10-bit two's complement. Sums are 14-bit two's complement. A full
row of 16 elements reaches at most 16 x -512 = -8,192, so no sum overflows.

Data flow
=========

Capture
-------

The front end delivers one tile (60 bits) per cycle on ``fe_data``, in the slot
order below, so each element is sampled once every 8 cycles. Element e of the
tile is ``fe_data[10e+9:10e]``. Each delay bank has its own capture register,
which takes ``fe_data`` only in the cycles that carry a slot of its bank (two a
period) and holds it until the next, so the bank's data pins change twice a
period instead of in every cycle. ``fe_frame`` is high for one cycle, the cycle
before slot 0.
``fe_gain`` carries, in each slot's cycle, the gain code of the tile in that
slot.

Period and schedule
-------------------

Each partition has a reference cycle X for every sample period n (X_n). Tile
(c, r) adds onto its row buses in cycle X + c and onto its column buses in
cycle X + r. The slot order and the memory schedule are (cycles relative to X):

.. list-table::
   :header-rows: 1

   * - slot s
     - tile (c, r)
     - t
     - bank
     - capture
     - write
     - read
     - tile register valid
   * - 0
     - (0, 0)
     - 0
     - 0
     - -11
     - -10
     - -9
     - -6
   * - 1
     - (2, 0)
     - 2
     - 2
     - -10
     - -9
     - -8
     - -5
   * - 2
     - (0, 1)
     - 4
     - 0
     - -9
     - -8
     - -7
     - -4
   * - 3
     - (2, 1)
     - 6
     - 2
     - -8
     - -7
     - -6
     - -3
   * - 4
     - (1, 0)
     - 1
     - 1
     - -7
     - -6
     - -5
     - -2
   * - 5
     - (3, 0)
     - 3
     - 3
     - -6
     - -5
     - -4
     - -1
   * - 6
     - (1, 1)
     - 5
     - 1
     - -5
     - -4
     - -3
     - 0
   * - 7
     - (3, 1)
     - 7
     - 3
     - -4
     - -3
     - -2
     - 1

Sample n of the tile in slot s is on ``fe_data`` in cycle X_n - 11 + s. The
bank's capture register holds it in the write cycle, when it is written
straight into the tile's bank. The partition's ``sync`` input is high in cycle X_n - 13 of
every period, and ``fe_frame`` in cycle X_n - 12.

The sequencer places the west partitions (NW, SW) at X_n = 8n + 14 and the
east partitions (NE, SE) at X_n = 8n + 18, counting cycle 0 as the cycle that
follows the first rising edge of ``clk`` at which ``rst_n`` is high. The east
partitions run four cycles behind the west ones, so a row sum that leaves tile
column 3 of a west partition meets tile column 0 of its east neighbour in the
next cycle. North and south partitions share a phase, so column partial sums
meet at the centre line in the same cycle. Sample n counts from 0 after every
release of ``rst_n``.

Coarse delay
------------

Each tile has 128 entries in its bank. A bank of 256 x 64 serves the two tiles
of one tile column: tile (c, r) uses addresses 128r to 128r + 127 of bank c.
Sample n of a tile is written at address 128r + (n mod 128), with the 60 sample
bits in bits 59:0 and zeros in bits 63:60.

The coarse delay D runs from 1 to 128 periods and is programmed as D - 1 (7
bits). The read for sample period n takes sample n - D + 1, from address
128r + ((n - D + 1) mod 128). With D = 1 the read takes the sample written in
the cycle before, two cycles after it arrived. The bank's memory is not
cleared by a reset, so a read can return a sample written before the last
release of ``rst_n``, or a word never written since power-up. A fabric reset
keeps every word, except that a write due at the assertion may be dropped or
land on another word of its bank.

A bank read in cycle R returns its word in cycle R + 1, which the bank's
read-data register holds in cycle R + 2. The register holds bits 59:0. In the
mission it loads only at the end of R + 1 after each of the bank's two reads
and holds between them. While the memory test owns the banks it loads in every
cycle, since the test compares a word in every cycle. Bits
63:60 are taken in the same cycle by four registers of the memory test's
controller beside each bank (16 in the partition), which load only while a
test runs, so that the test compares all 64 bits of the word.

Fine delay
----------

Each element keeps a window of its last four reads, w0 to w3. In cycle R + 2,
w0 is the word in the read-data register, and w1 to w3 are the three earlier
reads of the element's tile, newest first. At the end of that cycle the window
shifts (w3 takes w2, w2 takes w1, w1 takes w0) and the tile register takes the
interpolated sample of every element:

    f = min(code, 12), i = f / 4, q = f mod 4

    out = floor((w[i] * (4 - q) + w[i+1] * q + 2) / 4)

The fine code counts quarter samples, so codes 0 to 12 delay by 0 to 3.0
samples. Codes 13 to 15 are taken as 12 because the window has no fifth entry.
The result is always within the 10-bit range. The window and tile registers
are cleared by ``rst_n``.

The phase ring starts in the ready cycle of tile (1, 0), the tile of slot 4,
before any read of that tile, so its window then takes bank 1's read-data
register as it stands and keeps that entry for three more periods. The entry
belongs to no read, and the sums that interpolate with it (periods 0 to 2 of
the elements of tile (1, 0) with a fine code other than 0, after each start
of the ring) are undefined, as the model has them. After a reset the entry is
zero in release 1.3, whose register loads only after a read, and was the
bank's last output in release 1.2, whose register loaded in every cycle (run
E2).

The programmed delay of an element is therefore D - 1 + f / 4 periods beyond
the fixed latency below.

Switch cells
------------

Every tile has three row-bus stages (one per element row) and two column-bus
stages (one per element column), each a 14-bit register. Each element has a
2-bit route: 0 or 3 adds it to neither bus, 1 to its row bus and 2 to its
column bus. Each bus has a break bit at the tile's upstream edge, which drops
the incoming partial sum.

- Row bus y in tile column c, in cycle X + c: the stage takes (break ? 0 : in)
  plus every element of that row in the tile routed to the row. In tile column
  0, in is the partition's ``row_in[y]``. In tile columns 1 to 3, it is the
  stage of tile column c - 1. ``row_out[y]`` is the stage of tile column 3,
  valid in cycle X + 4.
- Column bus x in tile row r, in cycle X + r: the stage takes (break ? 0 : in)
  plus every element of that column in the tile routed to the column. In tile
  row 0 the incoming sum is zero, so that break bit has no effect. In tile row
  1, in is the stage of tile row 0. ``col_part_out[x]`` is the stage of tile
  row 1, valid in cycle X + 2.

One tile's column stage adds up to three samples in series in one cycle.

Each stage register loads only at the end of its own cycle (X + c for a row
stage, X + r for a column stage) and holds for the rest of the period. Its
clock comes through a clock gate whose enable is the phase bit of that cycle.
Only the values named above are used, and the partition's bus outputs
(``row_out``, ``col_part_out``, ``col_end``) are defined only in their valid
cycles. They change only at the ends of cycles X + 3, X + 1 and X + 2 and
then hold for eight cycles, where release 1.2's stages, which loaded in every
cycle, showed partial sums in the other cycles. The top's ports do not
change, because the crossbar captures each bus end in its own valid cycle
alone and the forward registers load once a period. The partition's
clock-gate testbench (``make sim-gates``) checks every gated register and
these outputs against their load cycles, since the top's testbench cannot
see a gate that stays open.

Column join
-----------

In cycle X + 2, ``col_end[x]`` takes ``col_part_out[x]`` plus
``col_part_in[x]`` when the column's join bit is set. ``col_part_in`` comes
from the mirrored neighbour (NW with SW, NE with SE), which shares the phase.
``col_end`` is valid in cycle X + 3. The join registers load only in cycle
X + 2, through a clock gate like the stages, and hold in the other cycles.

Forward registers
-----------------

The crossbar sits at the die's east edge, so the west partitions' bus ends
reach it through the east partitions. The east partition registers its
``row_in`` into ``row_fwd_out`` at the end of its cycle X (valid from X + 1,
which is X_west + 5), and its ``col_fwd_in`` into ``col_fwd_out`` at the end
of its cycle X - 1 (valid from X, which is X_west + 4). These registers load
once per period and hold for eight cycles. They load only while the partition's
forward-enable bit is set, which the sequencer sets in the east partitions'
control words. The west partitions' ``row_in`` and ``col_fwd_in`` are tied to
zero, and their forward outputs are left open.

Bus ends and crossbar
=====================

The die has 56 bus ends, 14 per partition. Bus end b = 14P + i is, for
i = 0 to 5, the row sum of partition row y = i at the partition's east edge,
and for i = 6 to 13, the column sum of partition column x = i - 6 after the
join. The west partitions' ends arrive through the east partitions' forward
registers. In the west partitions' frame, the ends are valid in these cycles:

.. list-table::
   :header-rows: 1

   * - ends
     - source at the top
     - valid in cycle
   * - NW, SW columns
     - NE, SE ``col_fwd_out``
     - X + 4
   * - NW, SW rows
     - NE, SE ``row_fwd_out``
     - X + 5
   * - NE, SE columns
     - NE, SE ``col_end``
     - X + 7
   * - NE, SE rows
     - NE, SE ``row_out``
     - X + 8

The crossbar captures each end in its own valid cycle. The active selects
move from the shadow selects at the end of cycle X_n + 8 of a period that
follows a swap. At the end of cycle X + 9 the crossbar copies all 56 captured
ends and the 32 active selects into a held set, which is valid from X + 10 to
X + 17 and reloads at the end of X + 17. In cycle X + 10 + j, lane i of the
output slot (bits 14i + 13 to 14i) takes the held end named by the held select
of channel 4j + i, in AND-OR form, and the output stage registers it. Channel
k's 6-bit select code is 0 for a zero sum, 1 to 56 for bus end code - 1, and
57 to 63 for a zero sum.

The held selects of the later slots load with the ends and then move on by
four channels a cycle. Each lane keeps the select of the current slot decoded
in a register of 56 bits, one for each bus end, loaded one cycle ahead, so
that neither a slot multiplexer nor a decoder stands in the select path. The capture registers, the held set and the active
and shadow selects reset to zero, so the outputs before the first complete
period are zero sums. The held ends load through a clock gate
(``sg13g2_slgcp_1``, with ``scan_en`` on its test enable), the held and
decoded selects every cycle with the load strobe as their enable, and all lie
on the top's ``clk`` chain.

Each held bit feeds 4 select terms, 3,136 in all, against 25,088 for 32
channel registers loaded in cycle X + 9. The held set adds 1,176 registers
(784 ends, 168 selects of the later slots and 224 decoded lane selects) and
the 448 channel registers go, a net 728. The held
selects keep slot 7 (cycle X_n + 17) on period n's selects, since the active
selects of period n + 1 move at the end of X_(n+1) + 8, which is X_n + 16. What
is seen at the ports is therefore the same as with the 32 channel registers.

Output stage
============

``ch_data`` carries four channels a cycle. In cycle X + 11 + j (j = 0 to 7, X
of the west partitions), ``ch_data`` holds channels 4j to 4j + 3, channel 4j in
bits 13:0 and channel 4j + 3 in bits 55:42. ``ch_frame`` is high with slot
j = 0. Output n is the sums of sample period n. ``ch_frame`` is high in every
cycle 8k + 1 from cycle 1 on, and the outputs before output 0 are zero.

Latency
=======

A sample that arrives in cycle A and has coarse delay D and fine code 0 leaves
on ``ch_data`` in cycle A + 8D + L. L depends on the element's partition, its
capture slot s and the output slot j of its channel:

    L = 14 + j - s - 4E

where E is 1 for the east partitions and 0 for the west ones. The largest L is
21 (a west tile in slot 0 on output slot 7). The requirement is 24 at most. The
three spare cycles are a margin that no unit may spend without a change to
this section.

.. list-table:: L for each capture slot s (rows) and output slot j (columns), west partitions; subtract 4 for the east
   :header-rows: 1

   * - s \\ j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
   * - 1
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - 2
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
   * - 3
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - 4
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - 5
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - 6
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 7
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14

Event record
============

The event map holds 32 events of 32 words of 64 bits. Word w of an event
carries the fields of tile w (partition P = w / 8, tile t = w mod 8), the
crossbar select of channel w, and for w < 16 the join bit of die column w.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - coarse delay, D - 1
   * - 10:7
     - gain code
   * - 13:11
     - row break for the tile's element rows 0 to 2 (bit 11 is the row nearest the front end)
   * - 15:14
     - column break for the tile's element columns 0 and 1
   * - 16 + 6e + 3 : 16 + 6e
     - fine code of element e (e = 0 to 5)
   * - 16 + 6e + 5 : 16 + 6e + 4
     - route of element e
   * - 57:52
     - crossbar select of channel w
   * - 58
     - join bit of die column w (words 0 to 15; ignored in words 16 to 31)
   * - 63:59
     - reserved, ignored

A record uses 32 x 52 tile bits, 32 x 6 select bits and 16 join bits, 1,872 of
its 2,048 bits. The join bit of die column X serves both partitions of that
column (NW and SW for X < 8, NE and SE for X >= 8).

Memories
========

All 20 memories are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind the wrapper
``mbf_sram_256x64``, with ``A_DLY`` tied to 1. Their BIST inputs are driven by
the memory test (see Memory test). ``A_BIST_CLK`` is on the same ``clk`` net
as ``A_CLK``, with no gate of its own, because the macro's timing view times
``A_DOUT`` from ``A_CLK`` alone and has no check on ``A_BIST_EN``. With one
net, the test's reads are timed by the ``A_CLK`` arcs, and a change of
``A_BIST_EN`` cannot change the clock that the array sees.

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - contents
   * - delay banks
     - four per partition, 16 in all
     - bank c: tiles (c, 0) at 0 to 127 and (c, 1) at 128 to 255
   * - event banks
     - four at the top
     - bank b: events 8b to 8b + 7, at address 32 * (event mod 8) + word

The release withdrew the 512-word macro of the same width that the first
plan used. Its replacements are listed in Memory rebanking (section Mapping). The
latency is unchanged, since the four banks of a partition see exactly the
accesses that its two old macros saw, in the same cycles.

Memory test
===========

Release 1.2 tests all 20 memories through their BIST ports. Each partition
has a test controller for its four delay banks, and the top has one for the
four event banks. One register write starts the five controllers together.
They run the same sequence of operations in the same cycles, and each
compares what its memories return with what it expects. The results are
collected in registers of the AHB-Lite slave.

Before this release no SRAM bit was tested. Scan reaches no SRAM cell, and
the 16 delay banks (262,144 bits) have no path to a port except through the
datapath, where their contents only show up inside channel sums. The event
banks (65,536 bits) can be reached over AHB-Lite, but only a test program
written for that would test them. The die holds 327,680 SRAM bits in all.

Memory index
------------

Registers, records and the testbench name a memory by its index:

.. list-table::
   :header-rows: 1

   * - index
     - memory
     - instance
   * - 0 to 3
     - delay banks 0 to 3 of NW
     - ``u_part_nw``
   * - 4 to 7
     - delay banks 0 to 3 of NE
     - ``u_part_ne``
   * - 8 to 11
     - delay banks 0 to 3 of SW
     - ``u_part_sw``
   * - 12 to 15
     - delay banks 0 to 3 of SE
     - ``u_part_se``
   * - 16 to 19
     - event banks 0 to 3
     - the top's event map

Index 4P + c is delay bank c of the partition with index P, and index 16 + b
is event bank b.

Algorithm
---------

The test is a march test. Each element steps through all 256 addresses, up
from 0 or down from 255, and makes its operations on one word before it moves
to the next. An operation takes one cycle. An operation in cycle n has its
pins set during cycle n and takes place at the clk edge that ends it.

The data words use two values only, one for the even bits and one for the
odd bits. There are two backgrounds. The checkerboard background C gives
neighbouring bits of a word opposite values (0x5555_5555_5555_5555), and the
solid background S is all zeros. In an element on background B, w0 writes B
and w1 writes its complement, r0 expects B and r1 the complement. The march
elements write with the full mask. A bit is written only where its mask bit
is 1, and the mask element writes under K (the even bits,
0x5555_5555_5555_5555) or under its complement ~K (the odd bits).

.. list-table:: Elements of the test, with the cycles of their first and last operations counted from t0 (see Schedule)
   :header-rows: 1

   * - element
     - order
     - operations on each word
     - background
     - operations
     - cycles
   * - 0
     - up
     - w0
     - C
     - 256
     - 4 to 259
   * - 1
     - up
     - r0, w1
     - C
     - 512
     - 260 to 771
   * - 2
     - up
     - r1, w0
     - C
     - 512
     - 772 to 1,283
   * - 3
     - down
     - r0, w1
     - C
     - 512
     - 1,284 to 1,795
   * - 4
     - down
     - r1, w0
     - C
     - 512
     - 1,796 to 2,307
   * - 5
     - up
     - r0
     - C
     - 256
     - 2,308 to 2,563
   * - 6
     - up
     - the ten operations of the mask element, below
     - masks K and ~K
     - 2,560
     - 2,564 to 5,123
   * - 7
     - up
     - w0
     - S
     - 256
     - 5,124 to 5,379
   * - 8
     - up
     - r0, w1
     - S
     - 512
     - 5,380 to 5,891
   * - 9
     - up
     - r1, w0
     - S
     - 512
     - 5,892 to 6,403
   * - 10
     - down
     - r0, w1
     - S
     - 512
     - 6,404 to 6,915
   * - 11
     - down
     - r1, w0
     - S
     - 512
     - 6,916 to 7,427
   * - 12
     - up
     - r0
     - S
     - 256
     - 7,428 to 7,683

Elements 0 to 5 are March C- on the checkerboard and elements 7 to 12 March
C- on the solid background. March C- allows either order for its first and
last elements, and here they run up. The operations follow each other with no
gap. An element of two operations makes them on address a in its cycles 2a
and 2a + 1 when it runs up, and on address 255 - a when it runs down. The
mask element makes its ten on address a in its cycles 10a to 10a + 9.

The mask element makes these ten operations on each word:

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - mask
     - word afterwards
     - what it checks
   * - 1
     - write 0
     - full
     - 0
     -
   * - 2
     - write all ones
     - K
     - 0x5555_5555_5555_5555
     - odd bits hold 0 against data 1
   * - 3
     - read
     -
     - expects 0x5555_5555_5555_5555
     -
   * - 4
     - write 0
     - ~K
     - 0x5555_5555_5555_5555
     - even bits hold 1 against data 0
   * - 5
     - read
     -
     - expects 0x5555_5555_5555_5555
     -
   * - 6
     - write 0
     - K
     - 0
     -
   * - 7
     - write all ones
     - ~K
     - 0xAAAA_AAAA_AAAA_AAAA
     - even bits hold 0 against data 1
   * - 8
     - read
     -
     - expects 0xAAAA_AAAA_AAAA_AAAA
     -
   * - 9
     - write 0
     - K
     - 0xAAAA_AAAA_AAAA_AAAA
     - odd bits hold 1 against data 0
   * - 10
     - read
     -
     - expects 0xAAAA_AAAA_AAAA_AAAA
     -

Every bit therefore sees two writes with its mask bit at 0 and data opposite
to what it holds, once while it holds 0 and once while it holds 1, and is read
after each.

March C- is the usual production test for an SRAM. With ten operations per
word it finds stuck-at, transition and address decoder faults and coupling
between cells of different words. On a memory that is 64 bits wide, however, a
solid background gives every bit of a word the same value in every cycle, so
neighbouring bits and their data lines are never set against each other. The
first pass therefore runs on the checkerboard. The march elements write with
the full mask and would not notice a mask input that is ignored, which
matters because the event map writes 8- and 16-bit lanes through the mask.
The mask element checks every mask bit. The last pass runs March C- again on
the solid background, which gives neighbouring bits equal values and leaves
every word at zero. The checkerboard is taken over the bits of a word as they
appear at the pins. Where these bits lie in the array does not enter into it.

The test makes 30 operations per word, 7,680 on a memory of 256 words. All 20
memories are tested at once, so the test of all 20 takes as long as that of
one: 7,680 cycles of operations (61.44 us at 8.0 ns, 53.76 us at 7.0 ns),
inside 7,688 cycles in which the memories are taken from the mission (61.50 us
and 53.82 us). A test that passes
leaves every word of all 20 memories at zero.

Faults detected
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - detected
     - reason
   * - stuck-at 0 or 1
     - yes
     - every cell is written and read as 0 and as 1 on both backgrounds
   * - transition fault, up or down
     - yes
     - every cell is read after a write that changes it from 0 to 1 and after one that changes it back
   * - address decoder fault: two addresses reach one cell
     - yes
     - March C- writes one address and reads the other with the opposite value expected, in both address orders
   * - address decoder fault: an address reaches no cell, or several
     - yes
     - as above
   * - coupling between words (inversion, idempotent, state)
     - yes
     - March C- sets every pair of cells in different words to both values and makes both transitions in both address orders. The background only exchanges 0 and 1 for some bits, which keeps this property
   * - state coupling between neighbouring bits of a word (bits i and i + 1)
     - yes
     - the checkerboard gives the two bits opposite values and the solid background equal ones, and both are read
   * - coupling set off by a transition between bits of one word
     - in part
     - both bits are written by the same operation, so the victim's own write can hide the effect. The mask element changes one bit while its neighbour holds 0, which finds a neighbour pulled up
   * - coupling between bits of equal parity (bits i and i + 2, and so on)
     - no, in general
     - these bits are always written alike. Only a coupling that forces the victim to the opposite of the aggressor shows
   * - a mask bit that is ignored (the bit is written although masked)
     - yes
     - the mask element, steps 2, 4, 7 and 9
   * - a mask bit stuck at 0
     - yes
     - the bit never writes and is found like a stuck-at cell
   * - read and write circuits, sense amplifiers and ``A_DOUT``
     - yes
     - each data bit is written and read as 0 and as 1, next to bits of the same and of the opposite value. The mission and the test share these circuits and the output. The partitions compare bits 59:0 from the delay line's own read-data registers, so that path is tested as well
   * - data retention
     - no
     - the test has no pause
   * - neighbourhood pattern-sensitive faults
     - no
     - these need patterns over the physical neighbours of a cell, which March C- does not make
   * - linked faults in general
     - no
     - March C- is built for single faults. Two faults can mask each other
   * - the mission input path of the macro
     - no
     - the BIST port bypasses ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN`` and the macro's own input logic behind them. Scan reaches the fabric's mission path only up to the last register before these pins, so gates between those registers and the pins are tested by neither. The read path from ``A_DOUT`` into the event map's AHB-Lite and preload registers is not used by the test either
   * - ``A_DLY`` timing
     - no
     - ``A_DLY`` is tied to 1, and the test runs at that setting only
   * - faults that need another clock or supply voltage
     - no
     - the test runs at the clock and supply that the chip is given and has no margin setting

Bits 63:60 of the delay banks and the reserved bits 63:59 of the event words
are not used by the mission, but the test checks them like the others. The
partition's controller takes bits 63:60 from its own registers beside each
bank (see Coarse delay). A failure there is reported as a failure of its
memory, and the test program decides what it means for the die.

Running a test
--------------

The test is started and read over AHB-Lite alone, and it runs on ``clk`` at
the grade's period. There is no pin that starts it. The registers
MBIST_CONTROL, MBIST_STATUS, MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT are
described in the interface description.

Writing 1 to START in MBIST_CONTROL starts one test of all 20 memories. BUSY
then reads 1 until the test is complete, when DONE rises. PASS is DONE with no
failure. MBIST_RESULT has one FAIL bit per memory, by index, which is set if
any read of that memory returned a word other than the expected one. The bits
are sticky through the test and cleared by the next START and by ``rst_n``.
MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT are final once DONE reads 1.

MBIST_FAILURE records the first failure: the memory, the element, the address
and the bit. The first failure is the failing compare that is earliest in
time. All controllers run in the same cycles, so this is well defined. Among
memories that fail in the same cycle the lowest index is recorded, and BIT is
the lowest failing bit of the word. For the mask element the record does not
say which of its four reads failed. MBIST_COUNT gives the number of failing
reads of the memory in MBIST_FAILURE, over the whole test. The test reads
every word 14 times (five reads in each March C- pass and four in the mask
element), so the count is at most 3,584.

Fail-path check
---------------

A memory test that never fails would report every die as good. The fail-path
check proves that a failure reaches the registers. With INJECT set as
MBIST_CONTROL stands after the write that sets START (the fields persist, so
one write may set them and START together), the controller of memory INJECT_MACRO inverts the
expected value of bit INJECT_BIT on every read of that memory. INJECT_MACRO =
31 inverts it in all 20 memories. INJECT_MACRO from 20 to 30 names no memory,
and the test then runs without injection. The first read of the test is
element 1 at address 0, and every read fails, so a check on good memories
must report exactly:

- MBIST_RESULT with the single bit INJECT_MACRO set, or 0x000F_FFFF for
  code 31,
- MBIST_FAILURE with VALID = 1, MACRO = INJECT_MACRO (0 for code 31),
  ELEMENT = 1, ADDRESS = 0 and BIT = INJECT_BIT,
- MBIST_COUNT = 3,584,
- MBIST_STATUS with DONE = 1 and PASS = 0.

The count proves that every read of the memory was made and compared. A
controller that skips a read, or leaves the reads of an element uncompared,
reads less than 3,584 here although its first failure is right. The check of
all 20 memories shows a FAIL bit that is stuck at 0 in any memory, and it
makes the five controllers fail in the same cycle, which checks that the
registers order them by index.

On memories that pass a plain test, any other outcome means that the test
logic is faulty and that its PASS cannot be trusted. A check overwrites the
memories just as a test does.

Example
-------

A test program after the power-up reset, before the first trigger:

1. Write 0x0000_0001 to MBIST_CONTROL (0x2004). BUSY and MAP_LOST read 1 from
   the next cycle.
2. Poll MBIST_STATUS (0x2008) until DONE = 1, about 62 us later at 8.0 ns
   (54 us at 7.0 ns). A passing
   test reads 0x0000_000E (DONE, PASS and MAP_LOST).
3. If PASS = 0, read MBIST_RESULT (0x200C), MBIST_FAILURE (0x2010) and
   MBIST_COUNT (0x2014). For example, MBIST_RESULT = 0x0001_0000 and
   MBIST_FAILURE = 0x8C11_C910 mean that only event bank 0 failed, first in
   element 9 at address 0x47, where bit 12 read 0 instead of 1, and
   MBIST_COUNT gives the number of failing reads of that bank. Address 0x47
   of event bank 0 holds word 7 of event 2.
4. Reload the event map over AHB-Lite.
5. Write 0x0000_0008 to MBIST_STATUS to clear MAP_LOST.
6. Let the cable controller trigger. The shadow set is empty after the reset
   and the test, so the first trigger preloads an event from the reloaded map.

The fail-path check on bit 37 of delay bank 1 of NE (memory 5) writes
0x2505_0101 to MBIST_CONTROL. When it is complete, MBIST_STATUS reads
0x0000_000A, MBIST_RESULT 0x0000_0020, MBIST_FAILURE 0xA500_0105 and
MBIST_COUNT 0x0000_0E00 (3,584), and MBIST_CONTROL reads back 0x2505_0100.
The check of bit 42 in all 20 memories writes 0x2A1F_0101 and reads
MBIST_RESULT 0x000F_FFFF, MBIST_FAILURE 0xAA00_0100 and MBIST_COUNT
0x0000_0E00.

A test can be run at any time, but the cable controller should send no
trigger from the START write until the map has been reloaded (see Mission
behaviour).

Schedule
--------

S is the cycle of the AHB-Lite data phase of the write that sets START. The
start pulse leaves the test registers in cycle S + 1. The partitions register
``bist_start`` at their pins, and the top's controller takes the pulse
through the same one register, so all five controllers start in the same
cycle t0 = S + 2. The memories are owned by the test from t0 to t0 + 7,687.
While they are owned the mission's ``A_MEN`` of every memory is 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - S
     - START is written. BUSY and MAP_LOST are set at the end of the cycle, and DONE, MBIST_RESULT, MBIST_FAILURE and MBIST_COUNT are cleared
   * - S + 1
     - BUSY reads 1; the start pulse is at the partitions' ``bist_start`` pins and at the top's controller
   * - t0 = S + 2
     - the memories are owned, with mission ``A_MEN`` and ``A_BIST_MEN`` at 0; a preload is abandoned and the shadow set emptied (see Mission behaviour)
   * - t0 + 2 to t0 + 7,684
     - ``A_BIST_EN`` = 1
   * - t0 + 4 to t0 + 7,683
     - the 7,680 operations
   * - t0 + 7,688 = S + 7,690
     - mission access again; the five controllers report done
   * - S + 7,691
     - DONE reads 1 and BUSY 0

A failing read in cycle R leaves its controller as a miss pulse in cycle R + 3
(the word is in a register in R + 2, where it is compared, and the result is
registered at the end of R + 2). All five controllers have this latency, and
the top's test registers keep the FAIL bits, the first failure and the count
of all 20 memories from those pulses. MBIST_RESULT, MBIST_FAILURE and
MBIST_COUNT show the first failure from R + 5, and MBIST_COUNT counts each
later failing read of that memory from R + 4. The last read is in t0 + 7,683,
so its result is in the registers by t0 + 7,688, one cycle before DONE rises
in S + 7,691 (t0 + 7,689). The testbench measures the count from S to the
first cycle in which DONE is 1 and prints it as FIGURE bist_cycles, which must
be 7,691.

The enable window
-----------------

The macro's datasheet (RM_IHPSG13_1P_256x64_c2_bm_bist, section Operation
Tables) allows no read, write or write-through one cycle before and one cycle
after ``A_BIST_EN`` changes, and asks for ``A_MEN`` and ``A_BIST_MEN`` at 0
then. This specification keeps the rule in this form: if ``A_BIST_EN`` in cycle n differs from
cycle n - 1, then ``A_MEN`` and ``A_BIST_MEN`` are 0 in cycles n - 1, n and
n + 1. The rule holds from the third ``clk`` edge after the first assertion
of ``rst_n``. It is asserted at every macro in the RTL and checked from that
edge on in every simulation. Before it, the enable registers hold their
power-up values, and the memories' contents are undefined in any case.

At the start, ``A_BIST_EN`` rises in cycle t0 + 2 and the memories are owned,
with neither port enabled, from t0 to t0 + 3. At the end the last operation
is in t0 + 7,683, ``A_BIST_EN`` falls in t0 + 7,685 and the mission gets the
memories back in t0 + 7,688. Both ends keep the rule with one cycle to spare.
``A_BIST_EN`` has no timing check in the macro's timing view, so timing
analysis does not check its path into the macro. The window leaves it more
than two clock periods to settle before the next operation.

A fabric reset can come at any time during a test, asynchronously. The
registers that drive ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` reset
at once, so no operation follows the assertion. ``A_BIST_EN`` must not fall at
the same moment, because that would switch the ports right behind an
operation. Its register and the two that delay it for the mission's enable
gate therefore have no reset. They clear synchronously from the controller's
state, which is reset at once. Where ``A_BIST_EN`` is 1 at the assertion, it
falls at the first clk edge after it, and the mission's ``A_MEN`` stays at 0
for two more edges. These three registers take every clk edge and must not sit
behind the controller's clock gate, which closes when the controller's state
is reset. At power-up they start with any value and clear in the same three
edges.

Once the registers have been cleared by the first reset, a later reset keeps
the rule at every edge. If the assertion comes so close before an edge that
the operation registers cannot settle, the operation at that edge is
undefined, as for any memory access cut by a reset. The contents of the
memories are undefined after a reset that aborts a test in any case.

Mission behaviour
-----------------

The active configuration keeps running during a test, and ``ch_frame``,
``fe_gain`` and ``fe_frame`` keep their timing. While the memories are owned
the delay line's writes are dropped and its read-data registers take
whatever the macros drive. Output n uses the reads of periods n - 3 to n of
every tile (the fine-delay window), so:

- output n is as in release 1.1 if all these reads come before t0,
- output n is undefined if any of them falls in t0 to t0 + 7,687,
- after a test that passed, or a fail-path check on good memories, output n
  matches the model if all these reads come at or after t0 + 7,688, with
  every sample written before t0 + 7,688 taken as zero,
- after a test that found a failure, or one cut short by a reset, output n
  is undefined until all these reads return samples written after
  t0 + 7,687.

The third case holds because such a test leaves every delay-bank word at zero
and the writes of the samples captured during the test were dropped. The
outputs then look as if the banks had been cleared at the end of the test.

The event map answers AHB-Lite during a test as usual, but a write whose
bank cycle is owned is dropped and a read whose bank cycle is owned returns
0. The bank cycle of a read is its address phase, or the next cycle when the
read is held behind a write to the same bank, and that of a write is its data
phase (see the interface description, Collisions).

A preload cut by a test would read some words before t0 and the rest as the
test left them, and would still mark the shadow set full. In cycle t0 the
sequencer therefore abandons any preload under way and empties the shadow set,
so SHADOW_FULL and PRELOAD_BUSY read 0 from t0 + 1 unless a trigger decided in
t0 starts a preload. ``evt_ready`` follows the shadow set through its
synchronizer and is low from the third rising edge of ``clk_evt`` after cycle
t0 (the fourth if the synchronizer resolves late). A swap decided before t0
still takes place at its boundary, since it moves registers and reads no
memory, but the preload that would follow it is abandoned as well. Such a swap
sets SWAPPED (release 1.5) as any swap does. A swap decided in t0 takes place
as one decided before it. A preload decided in t0 is not abandoned, so
PRELOAD_BUSY reads 1 from t0 + 1 and the preload waits for the banks. The
handshake and the triggers keep their release 1.1 rules. The first trigger
after t0 finds the shadow set empty and starts a preload without a swap, as
after a fabric reset. That preload waits while the banks are owned and then
reads the map as the test left it, which after a passing test is an all-zero
event. The outcome of every case is listed in the interface description.

After a complete test that passed, all 20 memories are zero. MBIST_RESULT,
MBIST_FAILURE and MBIST_COUNT hold the outcome until the next START or fabric
reset. Apart from emptying the shadow set (SHADOW_FULL and PRELOAD_BUSY), the
test itself changes neither STATUS nor the active set.

Map lost
--------

MAP_LOST (bit 3 of MBIST_STATUS) tells software that the event map may no
longer hold what it wrote. It is set by START, because the test overwrites
the map, and by every fabric reset, because a reset can cut a test short and
nothing tells afterwards whether one was running. Its value after the
power-up reset is therefore 1. Software clears it by writing 1, after it has
reloaded the map. A clear while BUSY = 1 is ignored, because the test is
still overwriting the map.

STATUS is cleared by a fabric reset, and release 1.2 kept its release 1.1
definition, so the flag has its own register. It blocks nothing. A trigger
while MAP_LOST is set behaves exactly as in release 1.1, and the preload reads
the map as it stands. After a passing test that is all zero, which gives an
all-zero event in which every route and select is 0 and every channel sum
is 0. After a failing or aborted test the words are undefined.

Shift and capture
-----------------

Shifting makes no memory operation (see Scan), and ``A_BIST_EN`` is the
enable register gated by ``scan_en``, so it stays at 0 while shifting.

In capture (``scan_mode`` = 1, ``scan_en`` = 0) the macros run from the values
that the pin registers were loaded with, and the window rule must still be
kept. ATPG patterns must therefore load 0 into every controller's enable
register and load its idle state with no start on its way, so that
``A_BIST_EN`` stays at 0 at every capture edge.

Configuration and swap
======================

Shadow and active sets
----------------------

Every configuration field has a shadow register, written by the preload, and
an active register, which the datapath uses. The partition's shadow takes
``cfg_data`` when ``cfg_valid`` is high: ``cfg_addr`` 0 to 7 writes tile t =
``cfg_addr`` (bits 51:0 of the record word), and ``cfg_addr`` 8 writes the
control word (bits 7:0 join bits of partition columns 0 to 7, bit 8 the
forward enable). The crossbar's shadow selects are at the top.

A pulse on ``cfg_swap`` in cycle X_n - 15 makes output n the first that uses
the shadow set. Each field group moves from shadow to active in the cycle its
stage first serves sample n, so every output is made entirely with one set:

.. list-table::
   :header-rows: 1

   * - group
     - first serves sample n
   * - gain code of the tile in slot s
     - ``fe_gain`` in cycle X_n - 11 + s
   * - coarse delay of tile t
     - the read for period n
   * - fine codes of tile t
     - the interpolation into the tile register of period n
   * - routes and breaks of tile t
     - the first bus stage of the tile that adds sample n
   * - join bits and forward enable (control word)
     - the ``col_fwd_out`` load of period n, at the end of X_n - 1 (the joins first serve ``col_end`` in X_n + 2)
   * - crossbar selects
     - the active selects at the end of cycle X_n + 8 of the west partitions, copied into the held set at the end of X_n + 9

The shadow set must not change from ``cfg_swap`` until the last group has
moved, in cycle X_n + 9 of the west partitions. The sequencer starts the next
preload after that.

Transitional outputs
--------------------

Two effects of a swap are part of the design:

- After a change of coarse delay, window entries w1 to w3 still hold samples
  read under the old delay. Outputs n, n + 1 and n + 2 therefore blend the old
  and the new delays wherever the fine code reaches into those entries.
  From output n + 3 on, every output uses the new delay alone.
- A new gain code goes out with sample n, so it reaches the sums D - 1 periods
  after the swap.

The model reproduces both.

Sequencer and events
====================

The sequencer runs the period counter, drives ``sync`` and ``cfg_swap`` to the
partitions, preloads events from the event map into the shadow set, and swaps.

Preload
-------

A preload of event k reads the 32 words of event k, one a cycle while its bank
is free, writes word w's tile fields to partition w / 8, tile w mod 8, and its
select and join bit to the crossbar's and the sequencer's shadow registers. It
then writes the four control words (the forward enable is set in NE and SE).
The shadow set is then full. For a preload without a swap and with the bank
free, SHADOW_FULL reads 1 38 cycles after PRELOAD_BUSY rises. The preload that
follows a swap reads its first word in c + 25 and sets SHADOW_FULL in c + 62,
where c is the cycle of the west partitions' ``cfg_swap``. AHB-Lite has
priority over the preload on a bank, and each cycle in which AHB-Lite holds
the bank of the word that the preload reads next adds one cycle. The preload
waits while a memory test owns the banks.

Triggers
--------

The event interface takes a trigger at every rising edge of ``clk_evt`` at
which ``evt_trigger`` is high and both ``rst_evt_n`` and ``rst_n`` are
released, as seen in the ``clk_evt`` domain. ``rst_n`` is sampled by a
synchronizer of two stages, so an edge takes a trigger when ``rst_n`` was
high at the ``clk_evt`` edge two before it (three if the synchronizer
resolves late). After a reset that two or more ``clk_evt`` edges see low,
the first edge after the release that takes a trigger is therefore the
third. ``rst_evt_n`` is held by a register that catches a pulse of any
length and seen through two stages behind it, so an edge takes a trigger
when ``rst_evt_n`` was high from the ``clk_evt`` edge three before it to the
edge two before it (both one edge earlier if a stage resolves late). After a
reset that two or more ``clk_evt`` edges see low, the first edge after the
release that takes a trigger is therefore the fourth. The same stages delay
the assertion, so the first two edges after the assertion of either reset
(three if late) still take a trigger (see Resets); after a shorter reset
these edges can come after the release. Such a trigger waits in the slot:
after ``rst_n`` it is sent at the third edge after the release, and after
``rst_evt_n`` it is cleared with the slot, so the first edge after the
release of ``rst_evt_n`` whose trigger goes to the fabric is the fourth,
however short the reset. The trigger goes to the fabric with ``evt_index``
and a ready flag, which is the value of ``evt_ready`` at that edge for a
trigger sent at once and 0 for one that waited in the slot (see Handshake).
The fabric acts on it as follows:

.. list-table::
   :header-rows: 1

   * - ready flag
     - fabric state
     - action
   * - 1
     - shadow set full
     - swap, then preload event ``evt_index``. The swap sets STATUS.SWAPPED (release 1.5)
   * - any
     - shadow set empty, no preload running
     - preload event ``evt_index``, no swap
   * - any other case
     -
     - ignored; STATUS.TRIG_IGNORED is set

The ready flag keeps a trigger sent while ``evt_ready`` was low from swapping
a shadow set that the controller did not see complete. From a swap until the
preload that follows it completes, the fabric counts as preloading, so a
trigger in that time is ignored.

``evt_ready`` is high while the shadow set is full, no trigger is in flight
and no trigger is held. It falls on the ``clk_evt`` edge that takes a trigger
and stays low until the handshake is idle again and the preload is complete.
It rises at the third ``clk_evt`` edge after SHADOW_FULL rises (the fourth if
the synchronizer resolves late), if the handshake is idle and no trigger is
held. After a fabric reset the shadow set is empty, so the first trigger
starts a preload without a swap, and ``evt_ready`` rises when that preload is
done. A memory test empties the shadow set in the same way (see Memory test,
Mission behaviour).

STATUS
------

The sequencer keeps the fields of STATUS in its own registers. A fabric
reset clears every one of them, and the table gives what else changes them.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - register
     - set or loaded by
     - cleared by
   * - 0
     - SHADOW_FULL
     - ``shadow_full_q``
     - the last control word of a preload is written
     - a swap is decided, or a memory test starts (t0)
   * - 1
     - PRELOAD_BUSY
     - ``preload_busy_q``
     - a trigger starts a preload or a swap
     - the preload completes, or a memory test starts (t0)
   * - 2
     - ACTIVE_VALID
     - ``active_valid_q``
     - a swap
     -
   * - 3
     - TRIG_IGNORED
     - ``ignored_q``
     - a trigger is ignored
     - ``status_clear``
   * - 4
     - SWAPPED (release 1.5)
     - ``swapped_q``
     - ``swap_now``, every swap
     - ``swapped_clear``
   * - 12:8
     - ACTIVE_EVENT
     - ``active_event_q``
     - ``shadow_event_q`` at a swap
     -
   * - 20:16
     - SHADOW_EVENT
     - ``shadow_event_q``
     - the index of a preload, or the next event at a swap
     -

The AHB-Lite slave marks a STATUS write that includes byte lane 0 in
``status_write_q`` and forms the two clears in the data phase, ``status_clear
= status_write_q & ahb_hwdata[3]`` and ``swapped_clear = status_write_q &
ahb_hwdata[4]``. A STATUS read returns the whole word, SWAPPED included, in
the second cycle of its data phase, with the value that STATUS has in the
first. For both sticky flags a set wins over a clear in the same cycle.

``swap_now`` is the D input of the register that drives the west
partitions' ``cfg_swap``, so SWAPPED rises on the edge on which ACTIVE_EVENT
takes its new index. A swap to the event that is already active sets it too,
although ACTIVE_EVENT keeps its value and ACTIVE_VALID is already 1. Such a
swap changes no other bit, and before release 1.5 only ``evt_ready``, which
the AHB-Lite master does not see, showed it. ``rst_evt_n`` and a memory test
leave SWAPPED alone, and a swap decided before t0 sets it at its boundary.
The Tapaculo-MBF interface gives the software procedure (section AHB-Lite
slave, Checking a swap).

Handshake
---------

The trigger crosses to ``clk`` by a four-phase request and acknowledge
handshake. Every trigger that is taken goes into one slot, and a later one
replaces it. The slot is sent as a request at the first edge at which the
handshake is idle and the fabric is out of reset, at once when that is the
edge that takes the trigger. A trigger that waited in the slot is held, and
its ready flag is 0. The slot empties at the second edge after its request
went out, unless a later trigger has replaced it by then. The index and the
ready flag stand beside the request in registers that only ``rst_n`` clears
and that change only when a request starts.

Without metastability the fabric sees a request in the cycle that follows
the second rising edge of ``clk`` after the ``clk_evt`` edge that raised it.
A late resolution can add one cycle. When the request is a swap, ``cfg_swap``
of the west partitions rises in the first cycle c at least two cycles later
with c mod 8 = 7, so the first output with the new event is output
(c + 1) / 8. The east partitions' ``cfg_swap`` follows four cycles later.

Clock ratio
-----------

The exchange of request and acknowledge works at any ratio of the two clocks,
because each side waits for the other. An event-domain reset drops the
request at once but leaves the event side's acknowledge synchronizer running,
so the next request waits until the fabric has dropped its acknowledge of the
one that the reset dropped. A fabric reset clears the request, both
acknowledge registers and both synchronizers at once. After its release the
fabric counts a request as new only once it has seen it low:

- The fabric takes its first real sample of the request at most three
  ``clk`` periods after the release (two synchronizer stages, one of them
  late, and the register that records the low).
- The event side raises its first request after the reset at the third
  ``clk_evt`` edge after the release at the earliest, since the reset
  synchronizer of ``rst_n`` has two stages. That edge is at least two
  ``clk_evt`` periods after the release.

Three ``clk`` periods must therefore be shorter than two ``clk_evt`` periods.
If they are not, the fabric takes the first request after the reset for one
left over from before it, acknowledges and drops it, and that trigger is
lost.

The system must give ``clk_evt`` a period of at least two ``clk`` periods in
mission mode. This keeps one ``clk`` period of the two ``clk_evt`` periods for
clock-to-output delay, setup and a synchronizer that resolves late. The
nominal clocks of the 125 MHz grade (8.0 ns and 50.0 ns) have a ratio of
6.25. The 143 MHz grade keeps ``clk_evt`` at 50.0 ns, so its ratio is 7.14.
A shorter fabric period only raises the ratio, and at 7.0 ns the rule asks
for a ``clk_evt`` period of 14.0 ns or longer, with three ``clk`` periods
(21.0 ns) against two ``clk_evt`` periods of 100 ns.

The layout is timed at the nominal clocks of each grade, so ``clk_evt`` must
not run faster than 50.0 ns (20 MHz), whatever the ratio allows. Slower clocks
keep their timing, because every budget and crossing bound is a fixed time
that a longer period only widens. The ratio bound therefore matters where
``clk`` runs slower than the grade's period, as it can in test or on a slower
fabric clock: at ``clk_evt`` 50.0 ns, ``clk`` may be as slow as 25.0 ns. The function is also
simulated at ``clk`` 8.0 ns with ``clk_evt`` 16.0 ns, the ratio limit from the
other side, which is outside the timed range. In shift mode both clocks run
at 40.0 ns, but then every register shifts and no handshake takes place.

Resets
======

``rst_n`` is asserted asynchronously and released synchronously to ``clk`` by
the chip's reset controller, like AHB-Lite's HRESETn. The fabric uses it
without a synchronizer, and its recovery and removal are timed. The AHB-Lite
slave, the event map, the sequencer and the test registers sit next to the
reset pin and use ``rst_n`` itself, so they are out of reset at the first
``clk`` edge with ``rst_n`` high. An AHB-Lite transfer in cycle 0, the first
cycle after the release, is taken normally. A transfer whose address phase
ends at the first ``clk`` edge with ``rst_n`` high, in the cycle before
cycle 0, is also taken normally. The exception is the event map after a reset
that cuts a memory test short (see below). The partitions, the crossbar and the
output stage spread over the whole die, so they take ``rst_n`` through one
retiming register at the top and leave reset one edge later, with a full cycle
for the reset tree. Nothing that they drive at the ports changes in that
cycle, so the port timing below counts from the release of ``rst_n`` alone.
``rst_evt_n`` is asserted asynchronously and released through a reset
synchronizer in the ``clk_evt`` domain. In scan mode both resets come straight
from their ports.

A fabric reset (``rst_n`` alone) clears the partitions, the sequencer, the
crossbar, the output stage, the AHB-Lite slave and the memory test. It drives
``ch_data``, ``ch_frame``, ``fe_gain``, ``fe_frame`` and ``evt_ready`` to zero
at once. The event map keeps its contents, unless the reset interrupts a
memory test. A write's bank enable, address and mask come
from registers without reset, and its data from ``ahb_hwdata``, so an
assertion of ``rst_n`` in any phase cannot turn a transfer into a write
elsewhere. Reads are driven from the address phase and never write. The only
word that can change is the one whose AHB-Lite write data phase the assertion
meets, which takes the master's ``ahb_hwdata`` at that edge.

A fabric reset drops a request on its way at once, on both sides of the
handshake, so a request sent before the assertion is never replayed. After
the release the fabric also acknowledges and drops a request that it sees
high before it has seen it low. A trigger in the slot at the assertion stays
there, whatever the length of the reset, and is sent as a new request at the
third ``clk_evt`` edge after the release (the fourth if the synchronizer
resolves late), with a ready flag of 0. A trigger at the first two
``clk_evt`` edges after the assertion (three if late) is still taken, into the
slot, and is sent in the same way unless a later one replaces it. Only a
request that would go out at the ``clk_evt`` edge at which ``rst_n`` falls can
go either way: its trigger is dropped, or kept in the slot and sent after the
reset. No reset reaches the data or enable input of a register that it does
not clear, except the first stage of a synchronizer that is there to resolve
it, so a trigger is always taken whole, with its own index.

An event-domain reset (``rst_evt_n`` alone) drops a request on its way and
clears ``evt_ready`` at once, and leaves the active configuration running. It
clears the slot and the event side's copy of the handshake at the third
``clk_evt`` edge after the assertion, once its pulse has passed the two
stages behind the catching register. A trigger at the first two edges after
the assertion is taken into the slot and cleared with it, since no request
goes out until the release. ``evt_ready`` rises at the fifth ``clk_evt`` edge
after the release of ``rst_evt_n`` if the shadow set is full and no trigger
is in flight or held. A
trigger within three ``clk`` cycles of the assertion of ``rst_evt_n`` may or
may not take effect, and if it does, it takes effect with its own index. It
takes effect exactly when the first stage of the fabric's request
synchronizer has sampled the request before the assertion, unless that stage
resolves late, and the fabric then sees it at the time given under Handshake.
For example, with ``clk`` at 24.0 ns a trigger taken 40 ns before the
assertion has always passed at least one ``clk`` edge, so it swaps as if no
reset had come.

A fabric reset during a memory test aborts it. BUSY, DONE, MBIST_RESULT,
MBIST_FAILURE and MBIST_COUNT clear and MAP_LOST is set. An assertion from S
to t0 - 1 cancels the test before t0 and leaves every memory as it was. After
a later one the contents of all 20 memories are undefined. Where ``A_BIST_EN``
is 1 at the assertion, the exit from the test takes three ``clk`` edges (see
Memory test, The enable window). ``A_BIST_EN`` falls at the first, and the
mission's enables are back after the third. A reset that is low at more than
one edge has ended the exit by cycle 0. After a reset that is low at a single
``clk`` edge while ``A_BIST_EN`` is 1 (t0 + 2 to t0 + 7,684), the memories are
still the test's in cycle 0, so an event-map read whose bank cycle is cycle 0
returns 0. After one in t0 or t0 + 1 the read returns the word as it stands,
and after one from t0 + 7,685 the word as the test left it. A write whose
address phase is in cycle 0 is made, since its data phase is in cycle 1. The
same three edges clear the enable registers at power-up. Without a clock no
memory operation takes place, ``A_BIST_EN`` keeps its value, and the exit
completes once ``clk`` runs. ``rst_evt_n`` has no effect on a test.

Scan
====

Every register is on a scan chain. The partition has one chain (``scan_in``
to ``scan_out``). The top has six: chains 0 to 3 pass through the NW, NE, SW
and SE partitions, chain 4 through the top's ``clk`` registers and chain 5
through its ``clk_evt`` registers. The memory test adds its registers to
these chains, each partition's controller to the partition's chain and the
top's controller and test registers to chain 4. Clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. In shift mode
(``scan_en`` = 1, both clocks at 40 ns) every register shifts. ``scan_mode`` =
1 takes the resets from the ports, bypassing the reset synchronizer. In the
RTL the scan outputs are tied low, and the chains are stitched after
placement.

While ``scan_en`` = 1 the ``A_MEN`` and ``A_BIST_MEN`` inputs of every memory
are held at 0, so shifting makes no memory operation. In release 1.1 the bank pin registers, which have
no reset, enabled and wrote the memories with whatever was shifting through
them, in every shift. The rule that ATPG patterns must keep in capture is
given under Memory test, Shift and capture.

``scan_en`` is timed in the shift mode as a port with the shift budget, 20 ns
against the 40 ns shift clock at the top and 21 ns at the partition (the
top's 20 ns and 1 ns of its wiring), without case analysis, so that its change
between the last shift edge and the capture edge is timed at every
scan-enable pin. Mission operation holds it low, so the functional mode of
both levels sets it to 0 by case analysis. The layout flow has a single mode
and runs at the 143 MHz grade's 7.0 ns (see Speed grades). At the top it gives
the paths from ``scan_en`` to ``clk`` registers five fabric periods after the
port's 20 ns, 35 ns in all, which is stricter than the 40 ns that the shift
mode requires on the same paths. The partition's layout flow times
``scan_en`` in one fabric period with an input delay of 4.5 ns (the top's
AHB-Lite budget of 3.5 ns and 1.0 ns of its wiring). That is stricter than the
shift mode's requirement on the same paths, so a partition that closes timing
in the flow also meets the shift mode, and the flow needs no exception for the
port.

Size
====

At ``COLS`` = 8 release 1.2 has 87,576 synthesized standard cells over the
die and 115,916 placed ones, antenna diodes apart. The layout adds tie cells
for the registers without reset, the clock trees, port and repair buffers,
hold buffers and spares, and timing repair removes or replaces a few hundred
of the synthesized cells. The counts below are taken from the release
netlists and DEFs (run R3, ``make cell-counts``) and leave out fillers, decaps
and the macros.

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - top
     - die
   * - synthesized (scan netlist)
     - 19,408
     - 9,944
     - 87,576
   * - placed, antenna diodes apart
     - 24,999
     - 15,920
     - 115,916
   * - of these, from synthesis
     - 18,820
     - 9,319
     - 84,599
   * - tie cells
     - 276
     - 55
     - 1,159
   * - clock tree
     - 967
     - 983
     - 4,851
   * - port and timing repair buffers
     - 4,253
     - 3,496
     - 20,508
   * - hold buffers
     - 419
     - 1,935
     - 3,611
   * - spares and their tie cells
     - 264
     - 132
     - 1,188
   * - antenna diodes
     - 0
     - 3,340
     - 3,340

The memory test added 1,527 synthesized cells to the partition (17,881 in
release 1.1) and 2,692 to the top (7,252), and 21,633 um2 to the partition's
scan netlist (386,799 um2) and about 52,500 um2 to the top's (about
212,600 um2). Over the die that is 8,800 synthesized cells and 8,381 placed
ones. The top's share is larger because it keeps the results of all 20
memories and registers the event banks' outputs, which the partitions' own
read-data registers already hold (run T13).

The first plan counted 26,000 cells for a partition, 27,000 for the top and
131,000 over the die. The partition has been near 17,900 cells since its
first synthesis (17,828 with 4,044 flip-flops in run S1, against 4,600 planned
flip-flops). The top's synthesized count fell from 31,064 to 7,260 cells,
macros and partition instances included, when the crossbar changed to select
each output slot's four channels from a held set (3,136 select terms in place
of 25,088, run X1). The top's 3,232 diodes sit on the nets into the
partitions, whose abstracts carry no antenna data. Nothing was added or taken
out to meet the plan's counts.

Floorplan
=========

Partition
---------

.. image:: images/mbf_partition.png
   :width: 400

The partition's outline was sized from utilization in release 1.2. The cell
area of the synthesized partition's scan netlist, the memory test's logic
included, is divided by 0.62, and the four delay banks with their 10 um
halos are added. The core has that area at 4:3, and core insets of 3.84 um
and 3.78 um are added around it. The outline must stay within the
partition's area goal of 1.13 mm2. In release 1.2 the scan netlist is
408,432 um2, so the core is 1213.44 x 910.98 um and the partition 1221.12 x
918.54 um (1.122 mm2, 1.329:1, run R3), where release 1.1's was 1197.60 x
907.20 um (1.086 mm2). The memory test's logic made it 23.52 um wider and
11.34 um taller. Its first version kept a first-failure record in each
partition and took 1.139 mm2, so the partitions now report misses and the
top keeps the results (run T13).

The partition's utilization must be 62% within one point, counted on the
scan netlist over the free core. This target is missed. Since release 1.3 the
outline is frozen at release 1.2's in the layout settings, so that the top's
floorplan, the partitions' pins and the channels stand as they are, while the
scan netlist has grown from 408,432 um2 to 427,536 um2. In run R7 it fills
64.9% of the free core (658,837 um2). Meeting 62% needs a larger partition
and with it a new floorplan of the top. The floorplan check tests the 62%
target at the partition whatever its outline, and it tests separately that
the outline is the one in the settings. The miss is listed as an open item,
so the check prints it as OPEN.

The four delay banks stand upright (R90) at the west side of their tile
columns, pins facing the tile logic (from 68.04 um to 852.52 um). The memory test's controller is placed beside the banks, with each
bank's BIST pin registers at its pins and the registers of bits 63:60 at its
``A_DOUT`` pins. The front-end pins (64 data and gain bits and ``fe_frame``,
4.8 um apart) sit in the middle of the north edge, the row and column lanes on
the west and east edges at the heights of their buses, and the column partial
sums, configuration, clock, reset and scan pins on the south edge, with the
memory test's pins at its west end. The partition routes on Metal2 to TopMetal1, and its supply pins are
TopMetal1 straps 2.2 um wide on a 36.48 um pitch.

Top
---

.. image:: images/mbf_top.png
   :width: 600

The die's width is the west strip, two partitions, the centre channel and
the east strip, and its height two partitions, the channel and a margin at
the north and south edges. It must stay within the 7 mm2 of the limits at
3:2 within 2%, with channels of at most 30 um and every release 1.1 port on
the same edge in the same order. Release 1.4's die is 3042.24 x 2007.18 um
(6.106 mm2, 1.516:1, run R5). Releases 1.2 and 1.3 were 3042.24 x 1906.38 um
(5.800 mm2, 1.596:1) and release 1.1 2964.96 x 1883.70 um (5.585 mm2,
1.574:1). The width is the sum of:

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - what sets it
   * - west strip
     - 330.00
     - two upright event-bank columns (118.78 um and a 6 um halo each side) facing each other across the AHB-Lite slave, event interface, sequencer and the event banks' test logic
   * - partitions and channel
     - 2472.00
     - two partitions and a 29.76 um channel
   * - east strip
     - 240.00
     - the crossbar and output stage; a 60 um cell-free band beside the 784 bus-end pins, and the select registers at its centre

The width cannot shrink. The west strip was 300 um in release 1.1, but at
300 um the test's capture registers and compare spilled into the gap between
the bank columns, whose vertical tracks overflowed at the trial route (run
T13). The east strip is set by the crossbar's wiring (runs T3 and X1), and
the event banks must stay within about 1 mm of the AHB-Lite slave (runs T10
and T11). The die therefore reaches 3:2 by its height.

The height is two partitions, the 29.82 um channel and the two margins. At
exactly 3:2 (height = width / 1.5 = 2028.16 um) each margin would be 80.22 um
after snapping. The margins are kept on steps of 50.4 um from release 1.3's
19.74 um instead, which keeps the centre channel where it was on the global
router's 7.2 um grid and the partitions' pins on the 0.42 um tracks, and the
largest step under 80.22 um gives 70.14 um. At 80.22 um the global route
after the repairs failed in six of six draws of the placement, with 244 to
348 nets to cross the centre channel's west mouth against 246 tracks, while
at 70.14 um two of three draws routed clean (run T15). Channels and margins
are snapped to the routing pitch (0.48 um across, 0.42 um along), so that
mirrored partitions keep their pins on the top's tracks.

The margins hold the front-end port buffers, each beside its partition pin
in the two rows next to the partition, and otherwise only the grid: the
Metal1 rails of their rows and the TopMetal2 straps. Hard placement
blockages cover the rest of each margin across the whole die (below
52.92 um and above 1954.26 um), so that no strip's logic spreads into them
away from its data flow. Their rows get no fill either, since sign-off's
placement check counts a cell inside a placement blockage as illegal. The
floorplan check requires both blockages and finds no standard cell outside
the port-buffer rows.

NW and NE stand in R0 along the north edge, SW and SE mirrored (MX) along the
south edge, so each partition's front-end pins face its edge of the die and
its configuration pins face the centre channel. The front-end ports sit
straight over the partitions' pins. AHB-Lite, the event interface, clocks,
resets and scan enter on the west edge, centred between the event banks, and
the 57 channel ports are spread along the east edge over the span of the east
partitions' bus ends.

The event banks keep their release 1.3 places about the centre channel: a gap
of 326.84 um between the north and south banks, centred on the channel, holds
the AHB-Lite slave, event interface and sequencer beside the west pins. The
height that release 1.4 adds goes to the strip's outer ends, beyond the
banks, since the banks' address phase and read data are not registered at
the banks.

The event banks' controller and the test registers sit in the west strip
between the two bank columns. The controller registers all 64 bits of each
event bank's ``A_DOUT``, and these registers are placed at the banks'
``A_DOUT`` pins. Those nets were already at the 64 fF load limit in release
1.1 (68.26 fF in run T7 and 64.08 fF in run T12, before repair), so each
compare register may add little more than its input pin to its net.

The crossbar's width was the outline's limit. With 32 channel registers it
needed a 500 um east strip (run T3), which made the die 1.71:1, and moving
event banks into bands along the north and south edges missed timing by
1.4 ns (runs T10 and T11), because the banks' read data and address phase are
not registered at the banks and must stay within about 1 mm of the AHB-Lite
slave. The held-set crossbar needs 240 um (run X1); at 220 and 200 um its
trial routes overflowed.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps (2.2 um on a 36.48 um pitch)
run north to south in the strips and channels, and TopMetal2 straps (4 um on a
40 um pitch) run east to west across the whole die as the top's supply pins.
The top joins each partition's TopMetal1 straps from TopMetal2, and each
upright bank's Metal4 supply pins from the TopMetal1 straps that cross them.
The 3% static drop is shared as 2% inside a partition and 1% at the top.

Clocking
--------

``clk`` enters at the west edge and its tree runs along the centre channel to
both strips and to each partition's clock pin. A partition's registers lie
behind its own tree, so the top reaches its clock pin early by the insertion
delay that the partition's timing view gives, with buffers at the pin where
the tree builder brings it in earlier still. The partitions' registers and the
top's then share one mean arrival, from which every port budget counts, and
the skew between partitions that exchange sums stays within 0.15 ns. The
crossbar's capture and held registers sit behind clock gates at the far end of
the tree, which makes the partition-to-crossbar paths the tightest for hold.
``clk_evt`` has a small tree of its own in the west strip.

Front-end paths
---------------

The front-end ports have a budget of 65% of the period, 5.2 ns at 8.0 ns, so
an input has 2.8 ns inside the block to reach its capture register, and an
output 2.8 ns from its launch register to the port. At 7.0 ns the budget is
4.55 ns and the block keeps 2.45 ns. The partition's constraints keep the
whole budget at its own pins, so what the top spends comes out of the
partition's slack, and only flat timing shows it. On the top an input passes
one port buffer beside the partition pin and the wire from the die edge; in
the partition, one input buffer drives the four capture registers by the
delay banks, up to about 900 um apart. An output passes the partition's
output buffer, the top's wire and its port buffer, which hold repair may
size to a delay cell, since the port's minimum budget of 0 ns meets an early
clock at the fast corner.

.. list-table:: The top's share and the worst slack of the front-end paths (ns, flat timing at 8.0 ns)
   :header-rows: 1

   * - figure
     - release 1.3 (run F4)
     - release 1.4 (run R5)
   * - input, top's share at the slow corner
     - 0.113
     - 0.135
   * - input, setup slack (slow), worst quadrant
     - +0.454 (SE)
     - +0.473 (NW, SW)
   * - input, hold slack (fast), worst quadrant
     - +0.156 (NW)
     - +0.167 (NE, SE)
   * - output, top's share on the worst setup path (slow)
     - 0.17 (NW, SW) to 1.36 (NE, SE)
     - 0.31 (NE, SE) to 0.41 (NW, SW)
   * - output, setup slack (slow), worst quadrant
     - +0.618 (NE)
     - +0.503 (SW)
   * - output, hold slack (fast), worst quadrant
     - +0.409 (SE)
     - +0.464 (NE, SE)

The taller margins add about 50 um of wire to each port and 0.02 ns to the
top's share of an input. With +0.473 ns of flat slack at the worst input,
the top's share of an input may grow to about 0.55 ns before that path
reaches the floor of +0.05 ns, and the partition keeps the rest of the
2.8 ns.

Power
=====

The block's power is reported, not limited, at the typical corner (1.20 V,
25 C) by sign-off's power check, with the parasitics extracted from the
layout and the activity of a simulation of the final netlist without cell
delays, so glitch power is left out. The mission workload is the testbench's
``test=workload`` over its sustained window (4,240 to 31,416 ns), and the
memory test is ``+test=mbist`` from 640 to 62,504 ns. These windows, and every
figure below, are at 8.0 ns, the 125 MHz grade's period.

The top counts each of the four partitions with the figure of one partition
run, in which the partition has the activity of one bench instance. The east
partitions load their forward registers and their row buses carry the west
partitions' sums, so an east partition draws more than a west one. The
partition's sign-off configuration therefore takes its activity from
``dut.u_part_ne``, and the top's figure, with every copy counted as NE, is
an upper bound. The die's power is counted as two west runs, two east runs
and the top's own logic, clock tree and event banks:

.. list-table:: Mission power at the typical corner (mW)
   :header-rows: 1

   * - part
     - release 1.2 (run W1)
     - release 1.3 (run R4)
   * - NW and SW, two runs of ``dut.u_part_nw``
     - 62.30
     - 50.08
   * - NE and SE, two runs of ``dut.u_part_ne``
     - 64.76
     - 51.48
   * - the top's own
     - 12.76
     - 12.60
   * - die
     - 139.82
     - 114.16
   * - sign-off's ``power_mw`` at the top, every copy as NE
     - 142.28
     - 115.55

Release 1.2 spent 14.05 mW of a partition's 32.38 mW (NE) in its four
delay banks, 9.89 mW in the clock network (tree buffers, gates and the
registers' clock pins), 4.69 mW in combinational logic and 3.75 mW in the
registers' data (run W1). Of its 4,127 registers, 1,098 took every clock
edge, among them the 560 switch-tile stages, the 240 read-data registers,
the 112 column-join registers and the 60-bit capture register, although the
datapath uses their contents in only one or two cycles of a period.

Each bank makes two writes and two reads in a period, 3.53 mW at the
Liberty's access energies (63.44 pJ a write, 49.63 pJ a read). Sign-off's
figure of a bank also counts the internal power of its input pins, above all
``A_DIN``, which cost 0.62 mW a bank in release 1.2, because the one capture
register drove all four banks' data pins with a new tile in every cycle.
Sign-off weighs the macro's access states by the product of the ``A_MEN``,
``A_WEN`` and ``A_REN`` duties, as if these pins were independent, while
``A_REN`` is the inverse of ``A_WEN``. Its access part is thus 0.69 mW a bank
below the schedule's energy. Holding ``A_WEN`` and ``A_REN`` low between
accesses would lower that estimate further without saving the same power
in the macro, so release 1.3 leaves those pins as they are.

Release 1.3 makes four changes, each chosen from that breakdown and
measured alone on release 1.2's RTL (NE, mission workload, routed):

.. list-table::
   :header-rows: 1

   * - change
     - NE partition (mW)
     - saving (mW)
   * - release 1.2
     - 32.38
     -
   * - switch-tile stages and column join load only in their own cycle
     - 28.20
     - 4.18
   * - each bank's capture register loads only in its two capture cycles
     - 30.52
     - 1.86
   * - read-data registers load only after their bank's reads, and in every
       cycle of a memory test
     - 31.68
     - 0.70
   * - all four (release 1.3)
     - 25.74
     - 6.64

By kind, the NE partition's mission power moved as follows (runs W1 and R4):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - clock network: tree buffers, clock gates, registers' clock pins
     - 9.89
     - 5.37
   * - registers' data
     - 3.75
     - 3.89
   * - combinational logic, repair buffers included
     - 4.69
     - 4.27
   * - delay banks (access and pins)
     - 14.04
     - 12.20
   * - leakage
     - 0.01
     - 0.01

On the memory test a partition draws 41.80 mW against 47.30 mW, and the top,
every copy counted as NE, 208.96 mW against 231.20 mW.

The stage registers, the column join and the read-data registers keep their
value between loads, and the partition's bus outputs then hold for eight
cycles (Switch cells). Each gate is the project's clock-gate wrapper with
``scan_en`` on its test enable, and its enable is a bit of the phase ring or
of the schedule, from a register. Release 1.3 has 4,307 registers in the
partition, 180 more than release 1.2 for the three extra capture registers,
and 49 clock gates. The breakdown of each release is recorded in runs W1
and R4, by unit, by kind, for each SRAM and for each clock gate
(``flow/power_breakdown.py`` on a finished sign-off run).

Spare cells
===========

Each level carries spare cells for a metal-only change, 1% of its synthesized
standard cells, in groups of eight gates with their own tie cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 1
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - buffer
     - ``sg13g2_buf_1``
     - 1

The partition holds 24 groups (192 gates) for its 19,508 synthesized cells,
at a grid pitch of 150.4 um, so the four copies hold 768 (release 1.1 had
22). The top holds 12 groups (96 gates) for its 9,944 synthesized cells,
at a grid pitch of 210.9 um, where release 1.1 had 9. The groups are placed
after global placement on a regular grid among the placed logic, never in a
halo, a channel or a blockage, nor within 50 um of a port. Every input is tied
low, except the flip-flop's ``RESET_B``, which is tied high, and the
flip-flop's clock is tied low, so it belongs to no clock tree and no scan
chain. Outputs are open. The cells are named ``spare_<group>_<kind>_<n>``,
their tie cells ``spare_<group>_tielo_<n>`` and ``spare_<group>_tiehi_<n>``,
and ``reports/spares.txt`` of each level lists every group's site. The gates
and tie cells are ``dont_touch``; the flip-flops are not, because the clock
tree builder refuses a ``dont_touch`` register.

An ECO takes the nearest free group. On the routed database the spare and its
tie net lose ``dont_touch``, the global route is opened incrementally, the
spare's inputs leave the tie net for the nets of the change, the wires of
every net whose pins changed are removed, and the incremental route is closed
and detailed routing run. The cells stay where they are, so only metal and
via masks change. A spare flip-flop brought into use needs its clock pin on a
leaf of the clock tree, and its timing is checked again. The ECO document
describes the stage and its make targets.

Release 1.5 made SWAPPED (STATUS bit 4) on spare cells of the routed top, by
a metal-only change that the ECOs document describes. From release 2.0 the RTL
holds it as an ordinary register of the sequencer (``swapped_q``, see
Sequencer and events, STATUS).
