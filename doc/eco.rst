====
ECOs
====

An ECO changes a signed-off layout without running the flow again from the
floorplan. It starts from the level's routed database, the one that fill
and GDS were made from (``7_route`` for the partition, ``7_eco`` for the
top), and ends with a new final database and GDS in ``build/eco/pnr/LEVEL``
and a sign-off run of its own. The main build is only read, so the
signed-off layouts stay as they are beside the ECO.

There are two kinds. A functional ECO changes the logic: the change is
made to the RTL as a patch, synthesized, and carried into the routed
database. A metal-only ECO reconnects the spare cells that the layout
already holds and leaves every cell where it is, so only metal and via
masks change. Release 1.5 is the block's first change after sign-off: STATUS
bit 4 (SWAPPED) is made on the top's spares by a metal-only ECO (see The
swap flag below).

Functional ECO
==============

1. Write the change as patches of the RTL, and of the testbench and model
   where they must follow, in ``eco/`` (see ``eco/README.rst``). The frozen
   ``rtl/``, ``tb/`` and ``model/`` are never edited.
2. ``make eco-rtl`` copies ``rtl/``, ``tb/`` and ``model/`` to
   ``build/eco``, applies every patch in order, and writes design
   descriptions that name the copies (``build/eco/designs/LEVEL.json``), so
   the ECO's bench, coverage, mutants and gate-level runs read the patched
   bench and model. It stops on a patch that does not apply exactly or that
   reaches outside the three folders. With no patches it copies them
   unchanged.
3. ``make eco-synth`` synthesizes both levels from the copy into
   ``build/eco/synth``, with stamps of their own.
4. Write the edits of the routed database in ``eco/LEVEL.tcl``, with
   ``set eco_kind functional``. No tool computes them: compare the new
   netlist with the routed one, copy the fan-in cones of the changed
   registers into the database (register names match, gate and net names
   do not), and remove the gates that no longer drive anything.
5. ``make eco-LEVEL`` runs the change stage, then fill and GDS.
6. Sign off the result with the ECO's configuration (below). Its
   equivalence check compares the final netlist with the new synthesized
   one, and its RTL check and bench read the patched copy.

Metal-only ECO on the spares
============================

Spare cells named ``spare_<group>_<kind>_<n>`` are placed at each level
after global placement, with their inputs tied, as the specification's
section on spare cells gives (24 groups in the partition, 12 at the top, each
of one scan flip-flop, two NAND2, one NOR2, one AOI21, two inverters and a
buffer). A metal-only ECO connects some of them into the logic in place of,
or beside, the cells that are there. The edits go in ``eco/LEVEL.tcl``:

.. code-block:: tcl

   set eco_kind metal
   # a spare NAND between two existing nets and a register's input
   reconnect spare_G_nand2_N A NET_A
   reconnect spare_G_nand2_N B NET_B
   reconnect spare_G_nand2_N Y eco_net_1
   reconnect REGISTER D eco_net_1

``reconnect INSTANCE PIN NET`` takes the pin off its net and puts it on
``NET``, which is created if it does not exist. It clears ``dont_touch`` on
the instance, its old net and the new one, and the stage sets it back on
every spare gate and tie net once the edits are made, so the spares check
holds on the changed database. A spare with no input left on a tie net
counts as taken, and a tie cell may tie nothing once its group has a taken
spare. A flip-flop stays free of ``dont_touch`` either way, because the tree
builder stops at a ``dont_touch`` register. The names in capitals stand for
those of the change; ``reports/spares.txt`` of the level lists the groups and
their sites. ``eco_signal_layers`` keeps the change's new wires to a range
of layers, so that the masks above it stay as they are. ``make eco-LEVEL``
then runs the change stage, fill and GDS as for a functional ECO.

A taken flip-flop needs a clock, a reset and a place in a chain. Its clock
comes from an ungated leaf of its clock's tree and its reset from the
registers beside it. It joins the chain of its own clock between two of its
registers, with the successor's scan input moved to its output, and its
scan enable on a branch of ``scan_en``'s tree that has room under the
fanout limit of 8. The scan check then counts it on its chain, since a spare
is exempt only while its clock pin is tied.

The change stage
================

``flow/eco_change.tcl`` runs on a copy of the routed database:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - load
     - reads the routed database, constraints and every timing corner of the
       level, and notes each net's pins and each cell's master, place and
       orientation
   * - edits
     - starts an incremental global route and sources ``eco/LEVEL.tcl``
   * - checks
     - stops if ``eco_kind`` is not set, if no connection changed, or, for
       ``metal``, if any cell was added, removed, moved or resized
   * - placement (``functional`` only)
     - locks every cell that kept its master, legalizes the new and resized
       ones, and unlocks the rest again
   * - route
     - removes the wires of the nets whose pins changed and ends the
       incremental global route. In a ``metal`` change every other routed
       net is held (below) for the detailed route and the antenna repair.
   * - checks after routing
     - stops, for ``metal``, if the antenna repair added a diode or any
       other cell changed, or if antenna violations are left
   * - write
     - the routed database under the level's routed stage name in
       ``build/eco/pnr/LEVEL``, the nets whose pins changed
       (``reports/eco.nets.txt``), the held nets that were freed with their
       cause (``reports/eco.freed.txt``), parasitics and timing reports

The fill stage and the GDS of the flow then run on that folder, and
``flow/eco_compare.py`` compares the final DEF with the start: the nets whose
pins changed, every other net whose wires changed, and the layers whose
wires or vias changed (``reports/eco.compare.txt``). The stage copies the
signed-off ``8_final.def`` beside it as ``start.def``, which sign-off's
frozen check compares with.

Held nets
---------

A detailed route of the routed top reroutes about 40 nets in the centre
channel on every call, also when nothing has changed: on release 1.4's top
with no edit at all, one call moved 40 nets with wires on every layer up to
TopMetal2, with and without its antenna step, while a check of the same
wires found no violation (run C1). The router's clean-up windows rework the
crowded channel each time. A change that rerouted only its own nets
therefore moved those wires as well, and in the repair ECO of release 1.3
they met the repaired nets and left shorts in the channel that later calls
did not clear, which is why that stage reroutes every signal wire.

The change stage holds every routed net that the change does not touch. A
held net becomes a special net for the route, with each of its shapes copied
as a special wire, so the router keeps it as it is. Its own wires are
detached meanwhile, since the router would otherwise see each of them twice,
and attached again once the route and antenna repair are done. A held net is
freed where its Metal1 or Metal2 wires lie over a pin of the change, which
would leave that pin without an access point, and where a route call's
violations name it. Each freed net is listed with its cause. The repair ECO
of the flow (``7_eco``) is left as it is, because the main build must still
rebuild release 1.4 to the byte.

The swap flag
=============

Release 1.5 adds STATUS bit 4, SWAPPED, on the top's spares
(``eco/001_swapped_rtl.patch``, with the model and bench in ``eco/002`` and
``eco/003``). Its next state is ``INV(AOI21(SWAPPED, NAND2(status_write_q,
hwdata[4]), swap_now))``. The read term is gated by ``hreadyout_q`` as the
RTL's read-data register is, ``t = NOR2(NAND2(SWAPPED, status_read_q),
hreadyout_q)``, and the D pin of ``hrdata_q[4]`` becomes ``INV(NOR2(t,
D_old))``, so the netlist equals the patched RTL in every state and not only
in reachable ones.

.. list-table::
   :header-rows: 1

   * - what
     - where
   * - flag, next state, read term, final NOR2 and inverter
     - group 5 (132.5, 1001.7 um), 62 um from the centre of the pins the
       change connects: ``spare_5_flop_0``, both NAND2, the AOI21, both
       inverters and the NOR2
   * - NOR2 of the read term
     - group 3 (132.5, 790.0 um), 219 um away, the next nearest; the NOR2
       and inverter on the path from the event banks stay in group 5
   * - clock
     - ``clknet_leaf_16_clk``, ``ignored_q``'s leaf of ``clk``, ahead of the
       memory test's clock gate
   * - reset
     - ``ignored_q``'s fabric reset (``net2406``)
   * - scan
     - chain 4 between ``hrdata_q[17]`` and ``ignored_q``; scan enable from
       ``fanout7118``, a branch of ``scan_en``'s tree with four loads
   * - ``hwdata[4]``
     - after its hold buffers at the slave (``net589``), as ``hwdata[3]`` is
       taken for TRIG_IGNORED's clear
   * - ``swap_now``
     - at the inverter that drives it (``_03134_``), since its buffered copy
       at ``swap_west_q`` runs on into the centre channel
   * - ``hreadyout_q``
     - at the inverter after its flop (``net5079``), because the register
       resets to 1 and its flop holds the complement

``hreadyout_q``'s own flop output was taken first, and sign-off's
equivalence check then failed at ``hrdata_q[4]``. ``ignored_q``'s scan-enable
net already drove eight pins, and a nearer branch of the tree than the one
taken has TopMetal1 wires, which a new route of that net would have changed.

The change takes 8 spares, changes the pins of 22 nets and frees 12 held
nets, of which the router moves one (``_02792_``, over the output of
``spare_5_inv_0``). Only Metal1 to Metal5 and Via1 to Via4 change, 9 of
the 13 metal and via masks. TopMetal1, TopMetal2 and their vias, and every
cell and fill cell, are release 1.4's (run C1). Run R6 gives the sign-off
figures.

Make targets
============

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco-rtl``
     - copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco`` and applies
       ``eco/*.patch`` in order; writes ``build/eco/designs/LEVEL.json``
   * - ``make eco-synth``
     - ``eco-rtl``, then synthesis of both levels into ``build/eco/synth``
   * - ``make eco-mbf_partition``, ``make eco-mbf_top``
     - the change stage of ``eco/LEVEL.tcl`` on the level's routed database,
       fill, GDS and ``reports/eco.compare.txt`` in ``build/eco/pnr/LEVEL``
   * - ``make eco-design``
     - ``eco-rtl``, then sign-off's lock, design and bench checks on the ECO
       configuration
   * - ``make check-scan-eco``
     - the chains of the changed top from its final database, and the same
       netlist with the flag's successor left on its predecessor, which must
       fail
   * - ``make xprop-eco``, ``make flat-timing-eco``, ``make clock-report-eco``
     - the four-state reset check of the patched RTL, and the flat reports
       with the changed top
   * - ``make eco-selftest``
     - bad inputs: a patch outside the three folders, a taken spare gate
       without ``dont_touch`` and a change that moves a cell must each be
       refused
   * - ``make eco-bench-selftest``
     - the patched bench on bad copies of the patched RTL (release 1.4's RTL,
       a clear that wins over a swap and eleven more), each of which must fail
       with the message of its check

``ECO_DIR`` moves the whole ECO build, and ``ECO_PATCHES`` names other
patches (for a trial).

Sign-off of an ECO
==================

Every ECO has its own sign-off configuration, ``signoff/LEVEL.eco_NAME.toml``,
and release 1.5's is ``signoff/mbf_top.eco_swap_flag.toml``.
It is the level's configuration with its own name, the same limits file
included, ``[files]`` pointing into ``build/eco``, and a ``[frozen]`` table.
For a metal-only ECO of the partition:

.. code-block:: toml

   include = "signoff/mbf_partition.limits.toml"
   design = "designs/mbf_partition.json"
   name = "mbf_partition-eco_NAME"
   patience = 3

   [files]
   synth = "build/synth/mbf_partition/synth.v"
   def = "build/eco/pnr/mbf_partition/8_final.def"
   gds = "build/eco/pnr/mbf_partition/8_final.gds"

   # [[mode]], [[macro]], [[inserted]] and [[allow]] as in
   # signoff/mbf_partition.toml

   [frozen]
   start = "build/eco/pnr/mbf_partition/start.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   layers = ["TopMetal1", "TopVia1"]
   reason = "metal-only change on the spares"

``layers`` names the layers whose wires, vias and fill must stay as they
were. A taken flip-flop's clock moves from its tie net to a leaf of the
tree, so it goes under ``except`` for ``clock_tree``, with that reason, and
the rest of the tree is still compared. The swap flag's configuration keeps
TopMetal1, TopMetal2 and their vias, and its goals allow no cell added,
removed, moved or resized and at most twice as many rerouted nets as nets
whose pins change. A functional ECO keeps ``ports``, ``pins``, ``pin_order`` and
``outline``, and names ``build/eco/designs/LEVEL.json`` as its design and
``build/eco/synth/LEVEL/synth.v`` as ``files.synth``. Where it also keeps
``placement`` and ``clock_tree``, the cells it removed and the registers it
added are listed under ``except``. An ECO of the
partition changes its GDS and timing views, so the top is signed off again
on the new partition.
