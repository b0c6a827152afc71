=================
Integration notes
=================

``mbf_top`` is a hard block for the chip's top level. It holds the four
partitions (``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``, one
hardened ``mbf_partition`` placed four times), the four event banks and the
top's own logic. These notes say what the chip must give the block and what
it gets back. Port behaviour is in the interface description, and the
figures come from release 1.0 (run R1, commit ``e87ac9e``), unless another
run is named. Release 1.1 (run R2, commit ``f03e475``) has the same layouts
byte for byte and the same figures, and its hand-off SDCs stand alone.

Outline
=======

Every figure that follows from the floorplan is in this table.

.. list-table:: Outline of release 1.0
   :header-rows: 1

   * - item
     - value
   * - die
     - 2964.96 x 1883.70 um (5.585 mm2, 1.574:1), origin at the south-west corner
   * - core
     - inset 3.84 um (west and east) and 3.78 um (north and south)
   * - partitions (lower-left corner, orientation)
     - NW (300.00, 956.76) R0, NE (1527.36, 956.76) R0, SW (300.00, 19.74)
       MX, SE (1527.36, 19.74) MX; each 1197.6 x 907.2 um
   * - strips and channels
     - west strip 300 um (event banks, AHB-Lite slave, event interface,
       sequencer), east strip 240 um (crossbar, output stage, run X1),
       channels between the partitions 29.76 um and 29.82 um
   * - event banks
     - ``u_event_map.u_bank_0`` to ``u_bank_3``, upright in two columns of the
       west strip
   * - VDD straps (TopMetal2)
     - 46, centred at y = 62 + 40k um (k = 0 to 45), 4.0 um wide
   * - VSS straps (TopMetal2)
     - 46, centred at y = 42 + 40k um (k = 0 to 45), 4.0 um wide

Placing the block
=================

The block is timed, checked and streamed in R0 only. Its LEF abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline, so
the chip routes nothing across it. The block sets no halo of its own beyond
the outline; the chip's wires reach the pins at the edges on the pins'
layers.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north
     - Metal4
     - ``fe_nw_*``, ``fe_ne_*``, straight over the partitions' own pins
   * - south
     - Metal4
     - ``fe_sw_*``, ``fe_se_*``, straight over the partitions' own pins
   * - west
     - Metal3
     - ``clk``, ``clk_evt``, ``rst_n``, ``rst_evt_n``, ``ahb_*``, ``evt_*``,
       ``scan_*``, on a 0.84 um pitch centred on the die's half height
   * - east
     - Metal3
     - ``ch_data``, ``ch_frame``, spread evenly from 60 um inside the
       partitions' outer edges

The supply pins are the TopMetal2 straps of the outline table. Each runs the
full width of the die, from the west edge to the east edge. The chip's grid
must join every strap, at both edges or along its length, so that each
strap is fed as the drop analysis assumed it.

Power and drop
==============

The block's limits take the whole drop budget of 3% on each rail: 2% inside
a partition, from its TopMetal1 pins, and 1% at the top, from the TopMetal2
straps. Both are measured with ideal supplies at those pins.

.. list-table:: Static drop at the workload's power (R1)
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
   * - VDD
     - 0.044%
     - 0.057%
     - 0.101%
   * - VSS
     - 0.036%
     - 0.064%
     - 0.100%

None of the 3% is set aside for the chip's grid and bumps by the block's
limits. The block uses 0.101% at worst, so up to 2.8% of the budget can be
given to the chip without a change to the layout; the limits would then be
tightened to match. The power on the workload is 131.9 mW at the typical
corner, 121.1 mW of it in the 20 SRAMs.

Clocks
======

``clk`` is the 125 MHz fabric clock and ``clk_evt`` the 20 MHz clock of the
cable controller. The two are asynchronous, and every crossing between them
is inside the block. The port budgets count from the mean arrival of the
block's tree at its registers, so the chip's tree must treat each clock pin
as a sink with that insertion delay and arrive there earlier by it.

.. list-table:: Insertion delay, mean arrival at the registers (ns)
   :header-rows: 1

   * - clock pin
     - slow
     - typical
     - fast
     - run
   * - ``mbf_top/clk``
     - 3.017
     - 1.889
     - 1.253
     - R1
   * - ``mbf_top/clk_evt``
     - 0.270
     - 0.171
     - 0.116
     - R1
   * - ``mbf_partition/clk`` (from its own pin, inside the top)
     - 1.741
     - not reported
     - 0.722
     - R1 (clock report)

The Liberty views carry the same delay as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, as a function of the input
slew. The top's tree already reaches each partition's clock pin early by the
partition's delay. Across the hierarchy, the partitions' registers are
clocked 0.012 to 0.043 ns ahead of the top's mean at the slow corner and
0.003 to 0.016 ns behind it at the fast corner (R1, clock report). The
registers on port paths lie within 0.095 ns of the mean at the slow corner.

Resets
======

``rst_n`` is the fabric reset. It may be asserted at any time and must be
released synchronously to ``clk`` within the input budget of 4.0 ns, like
AHB-Lite's HRESETn. Its recovery and removal are timed at every register
(recovery +0.393 ns and removal +0.501 ns at the slow corner, removal
+0.170 ns at the fast corner, R1).
``rst_evt_n`` is the event-domain reset. It may be asserted and released at
any time, since two ``clk_evt`` stages inside release it.

The two resets can be used apart:

- A fabric reset alone clears the partitions, sequencer, crossbar, output
  stage and AHB-Lite slave, drives ``ch_data``, ``ch_frame``, ``fe_*_gain``,
  ``fe_*_frame`` and ``evt_ready`` to zero at once, and keeps the event
  map's contents. A trigger held in the event domain is sent after the
  release as a new request.
- An event-domain reset alone clears the handshake, the held trigger and
  ``evt_ready``, and leaves the active configuration running. ``evt_ready``
  rises at the fifth ``clk_evt`` edge after the release if the shadow set is
  full and no trigger is in flight or held.

In scan mode both resets come straight from their ports.

Port budgets
============

Each budget is the external delay the chip may take, counted from the mean
clock arrival at the block's registers. Every minimum is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode (ns)
     - shift mode (ns)
   * - ``fe_*_data`` in, ``fe_*_gain`` and ``fe_*_frame`` out
     - ``clk``
     - 5.2
     - 5.2
   * - ``ch_data``, ``ch_frame`` out
     - ``clk``
     - 3.6
     - 3.6
   * - ``ahb_*`` in and out
     - ``clk``
     - 4.0
     - 4.0
   * - ``evt_trigger``, ``evt_index`` in, ``evt_ready`` out
     - ``clk_evt``
     - 25.0
     - 25.0
   * - ``rst_n`` in
     - ``clk``
     - 4.0
     - 4.0
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 4.0
     - 20.0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_evt``
     - 4.0
     - 20.0

The functional mode runs ``clk`` at 8.0 ns and ``clk_evt`` at 50.0 ns, the
shift mode both at 40.0 ns. The layout is timed at those periods, so
``clk_evt`` must not run faster than 50.0 ns. Either clock may run slower,
with ``clk_evt`` at two ``clk`` periods or more (``clk`` up to 25.0 ns at
``clk_evt`` 50.0 ns). ``rst_evt_n`` has no budget; a maximum delay of
8.0 ns bounds its tree inside the block.

Clock arrival in the handed-off constraints
-------------------------------------------

The project's own SDCs ask the sign-off command for the mean arrival while
they are read (``at_mean_arrival``), so they need its SDC procedures. The
handed-off SDCs carry the arrival as numbers instead, one SDC for each mode
and corner, because the arrival differs between corners. Sign-off takes as
reference the register whose clock arrival, midway between early and late,
lies nearest the mean over all the level's registers (macros left out). A
``-max`` budget then counts from that register's late arrival and a ``-min``
budget from its early one. We measure the same figures on the final netlist
with sign-off's parasitics and write them into each SDC as ``CLOCK_late``
and ``CLOCK_early``. An input delay adds them to the budget and an output
delay subtracts them, since it counts back from the capture edge. For
example, the top's ``ahb_*`` inputs at the slow corner read:

.. code-block:: tcl

   set clk_late 3.168
   set clk_early 2.866
   set_input_delay -clock clk -max [expr {4.0 + $clk_late}] $ahb_inputs
   set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $ahb_inputs

The values are the same in both modes (run H1, commit ``6280f43``):

.. list-table:: Clock arrival written into the handed-off SDCs (ns)
   :header-rows: 1

   * - level, clock
     - corner
     - mean
     - reference register
     - late
     - early
   * - ``mbf_partition``, ``clk``
     - slow
     - 1.680
     - ``g_fine[1].u_fine_delay.g_tile[1].history[56]``
     - 1.764
     - 1.596
   * - ``mbf_partition``, ``clk``
     - typical
     - 1.048
     - ``g_fine[3].u_fine_delay.g_tile[1].interpolated[39]``
     - 1.100
     - 0.995
   * - ``mbf_partition``, ``clk``
     - fast
     - 0.698
     - ``g_fine[0].u_fine_delay.g_tile[1].history[136]``
     - 0.733
     - 0.663
   * - ``mbf_top``, ``clk``
     - slow
     - 3.017
     - ``u_crossbar.held_end_q[36][0]``
     - 3.168
     - 2.866
   * - ``mbf_top``, ``clk``
     - typical
     - 1.889
     - ``u_crossbar.held_end_q[18][5]``
     - 1.984
     - 1.795
   * - ``mbf_top``, ``clk``
     - fast
     - 1.253
     - ``u_crossbar.channel_strobe_q``
     - 1.316
     - 1.190
   * - ``mbf_top``, ``clk_evt``
     - slow
     - 0.270
     - ``u_event_interface.held_index_q[2]``
     - 0.284
     - 0.257
   * - ``mbf_top``, ``clk_evt``
     - typical
     - 0.171
     - ``u_event_interface.held_index_q[2]``
     - 0.180
     - 0.162
   * - ``mbf_top``, ``clk_evt``
     - fast
     - 0.116
     - ``u_event_interface.held_index_q[2]``
     - 0.122
     - 0.110

The top's means are the insertion delays of the Clocks table. A change of the
layout or of the parasitics changes these values, so they are measured again
by every ``make handoff``.

Scan
====

Every register is on one of six chains, and every chain is on the west edge.
The spare flip-flops are on none (see Spares).

.. list-table:: Chains of the layouts of P6 and T12
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - order
   * - 0 to 3
     - ``scan_in[0..3]`` to ``scan_out[0..3]``
     - ``clk``
     - 4,044 each
     - chain 0 through NW, 1 through NE, 2 through SW and 3 through SE,
       each by rows of flops, alternately west to east and east to west
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 2,631
     - the top's ``clk`` registers, the west half from south to north and
       then the east half from north to south
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk_evt``
     - 22
     - the top's ``clk_evt`` registers, in the same way

The tester drives ``scan_mode`` and ``scan_en`` from the chip's pins, or the
chip's test controller drives them:

.. list-table::
   :header-rows: 1

   * - operation
     - ``scan_mode``
     - ``scan_en``
   * - mission
     - 0
     - 0
   * - shift, both clocks at 40 ns
     - 1
     - 1
   * - capture
     - 1
     - 0

``scan_mode`` = 1 takes both resets from their ports, bypassing the reset
synchronizer, and the tester holds them steady while it shifts. ``scan_en``
is timed in the shift mode as a port with a budget of 20 ns against the
40 ns shift clock, at every scan-enable pin of the top and the partitions,
so the chip may change it up to 20 ns after a shift edge and it settles
before the next. Mission operation holds it low. Inside the block it is
buffered from the port to every flop and to the partitions' pins.

Spares
======

Each level holds spare cells for a metal-only change, 1% of its
synthesized cells in groups of one flip-flop, two NAND2, one NOR2, one
AOI21, two inverters and a buffer: 22 groups in the partition (176 gates,
704 in the four copies) and 9 at the top (72 gates). Their inputs are tied,
their outputs open, and the flip-flops are on no clock tree and no chain.
The cells are named ``spare_<group>_<kind>_<n>``; each level's
``reports/spares.txt`` lists the groups and their sites, and the ECO
document describes how a change takes one.

Hand-off
========

``make handoff`` writes, for each level, from its final database and its
sign-off run:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the GDS that sign-off judged (the helper compares its hash)
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at the three corners
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the final netlist, without and with supply pins
   * - ``LEVEL.CORNER.spef``
     - sign-off's parasitics at each corner
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - the constraints of each mode and corner, standing alone
   * - ``sdc/modes.txt``
     - each mode and corner with its SDC, its SPEF and, for the top, the
       partition's views
   * - ``reports/timing.rpt``, ``ir.rpt``, ``summary.rpt``
     - slack of each mode and corner with the worst paths, drop on each
       rail, and cells, area and power

``MANIFEST.txt`` beside the levels lists every file with its sha256, the
hand-off run (``HANDOFF_RUN``), the commit, each level's sign-off report,
and which SDC and SPEF time each mode and corner.

Each SDC is built from the files that sign-off reads for the mode
(``[[mode]]`` in ``signoff/LEVEL.toml``, for the top's functional mode
``mbf_top.func.sdc`` and then ``mbf_top.mission.sdc``). The files that they
source from ``constraints/`` are copied in where they are sourced, and the
arrival of the Port budgets section replaces the sign-off command's
procedures (``/opt/signoff/sdc.tcl``), which the hand-off no longer needs.
The SDC also propagates the clocks, because the arrival values count from
the built tree. The lines that the arrival sets apart, up to the point where
the project's SDC asks for it (clocks, case analysis, drivers, margins and
derates), are timed first by ``flow/handoff_arrival.tcl`` in OpenSTA on the
final netlist with sign-off's parasitics. The SDC sources nothing, so it can
be read from any folder. The kit's Liberty of each corner comes from the
kit: the standard cells' ``sg13g2_stdcell_CORNER`` view and the SRAM's
``RM_IHPSG13_1P_256x64_c2_bm_bist_CORNER`` view (at the fast corner, its
``fast_1p32V_m55C`` file).

``make handoff-timing`` then times every mode and corner from the hand-off
folder alone, with ``flow/handoff_timing.tcl`` in OpenSTA: the level's
netlist, SPEF and SDC, the kit's Liberty and, for the top, the partition's
handed-off views. Its worst setup and hold slack must lie within 1 ps of
sign-off's, the rounding of the arrival values. A row with a larger
difference, a missing file or a timer that stops fails the target. The
table goes to ``build/handoff-work/timing/table.txt``, and run H1 records
it.

Not checked at block level
==========================

- The chip's grid and bumps: every drop figure assumes ideal supplies at
  the block's straps.
- The kit's density rules, at both levels, and the kit's extra DRC rules at
  the top.
- Orientations other than R0.
- The kit's antenna deck without the credit for connected diffusion was run
  by hand on the top's GDS (run A2, no markers), not as part of sign-off.
