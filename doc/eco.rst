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
masks change. Release 1.5 made STATUS bit 4 (SWAPPED) on the top's spares
by a metal-only ECO (see Release 1.5 below). Release 2.0 takes that change
into the RTL, so no change is live in ``eco/`` and the machinery is kept
working by a rehearsal on the main build's top (see Rehearsal below).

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
     - removes the wires of the changed nets (pins changed, or on a cell
       added, resized or moved) and ends the incremental global route. In a
       ``metal`` change every other routed net is held (below) for the
       detailed route and the antenna repair.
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
did not clear, which is why that stage rerouted every signal wire until it
held the other nets as well.

The change stage holds every routed net that the change does not touch. A
held net becomes a special net for the route, with each of its shapes copied
as a special wire, so the router keeps it as it is. Its own wires are
detached meanwhile, since the router would otherwise see each of them twice,
and attached again once the route and antenna repair are done. A held net is
freed where its Metal1 or Metal2 wires, or Via1 or Via2 cuts, lie over a pin
of the change, which would leave that pin without an access point, and where
a route call's violations name it. The incremental global route also takes
the wires off some nets around its overflow whose pins stay as they were, and
those are routed and listed as freed too. Each freed net is listed with its
cause. The procedures stand in ``flow/held_nets.tcl``.

The top's repair stage (``7_eco``) routes its repairs the same way, with
``eco_hold_nets`` set in ``flow/settings/mbf_top.tcl``. Before, it rerouted
every signal wire of the top, because a reroute of the repaired nets alone
left shorts in the centre channel. On a trial top of release 2.0 the held
route repaired 2,123 nets, held 16,577 and freed 1,343, and ended with no
violation in 26 s at 4 threads, where the full reroute moved 16,380 nets in
10 min at 8 threads (run C2). ``reports/7_eco.freed.txt`` lists the repaired nets and the freed ones
with their causes, and ``make check-eco-held`` fails if any other net's wires
differ from ``7_route``. The partition's repair routes its few repaired nets
without holding the others, as before.

Rehearsal
=========

The edits of a change name cells and nets of one layout, so release 1.5's
``eco/mbf_top.tcl`` left main with the change. The machinery is tested
instead by ``tests/cases/eco/rehearsal.tcl``, a metal-only change that finds
its spares at run time. It takes the first group whose flop, inverters and
buffer are free and connects them in a row (flop output, inverter, inverter,
buffer input). The flop keeps its tied clock and the buffer's output stays
open, so no logic, chain or clock tree changes.

``make eco-selftest`` runs the change stage with it on a copy of the main
build's routed top (``7_eco``) in ``build/checks/eco`` and judges the result
and the bad inputs against it:

.. list-table::
   :header-rows: 1

   * - case
     - must
   * - rehearsal
     - route clean, pass the spares check, and change no wires but those of
       the touched and freed nets, and none on TopMetal1, TopMetal2 or their
       vias (``flow/eco_compare.py --freed --frozen-layers``)
   * - held net moved
     - fail the comparison, with one wire of a held net moved by a site in a
       copy of the changed DEF
   * - patch outside the frozen folders
     - stop ``make eco-rtl``
   * - taken spare gate without ``dont_touch``
     - fail the spares check on the changed database
   * - spare moved
     - stop the change stage before the route

On the trial top the rehearsal took group 0, changed the pins of 4 nets and
rerouted no other, and the whole self-test ran in 23 s at 4 threads.

Release 1.5
===========

Release 1.5 added STATUS bit 4, SWAPPED, on spare groups 5 and 3 of release
1.4's routed top. The change took 8 spares, changed the pins of 22 nets and
rerouted one other, and only Metal1 to Metal5 and Via1 to Via4 changed. Tag
``v1.5`` holds its patches, its edits and its sign-off configuration
(``signoff/mbf_top.eco_swap_flag.toml``), and runs C1 and R6 give its
trials and figures.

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
   * - ``make check-scan-eco ECO_SCAN_FLOP=NAME``
     - the chains of the changed top from its final database, and the same
       netlist with the taken flop's successor left on its predecessor, which
       must fail
   * - ``make xprop-eco``
     - the four-state reset check of the patched RTL
   * - ``make eco-selftest``
     - the rehearsal and the bad inputs (see Rehearsal)
   * - ``make check-eco-held``
     - the top's ``7_eco`` against its ``7_route``: no net rerouted but the
       repaired and freed ones
   * - ``make bench-selftest-swapped`` (``make eco-bench-selftest``)
     - the testbench's SWAPPED checks on bad copies of the RTL (release 1.4's
       RTL, a clear that wins over a swap, the three guards of release 1.5's
       cases and eleven more), each of which must fail with the message of
       its check; since release 2.0 the RTL holds the flag, so the bad inputs
       apply to ``rtl/`` itself

``ECO_DIR`` moves the whole ECO build, and ``ECO_PATCHES`` names other
patches (for a trial).

Sign-off of an ECO
==================

Every ECO has its own sign-off configuration, ``signoff/LEVEL.eco_NAME.toml``.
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
the rest of the tree is still compared. Release 1.5's configuration kept
TopMetal1, TopMetal2 and their vias, and its goals allowed no cell added,
removed, moved or resized and at most twice as many rerouted nets as nets
whose pins change. A functional ECO keeps ``ports``, ``pins``, ``pin_order`` and
``outline``, and names ``build/eco/designs/LEVEL.json`` as its design and
``build/eco/synth/LEVEL/synth.v`` as ``files.synth``. Where it also keeps
``placement`` and ``clock_tree``, the cells it removed and the registers it
added are listed under ``except``. An ECO of the
partition changes its GDS and timing views, so the top is signed off again
on the new partition.
