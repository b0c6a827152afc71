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
masks change. No ECO has been made in this release.

Functional ECO
==============

1. Write the change as a patch of the RTL in ``eco/`` (see
   ``eco/README.rst``). The frozen RTL in ``rtl/`` is never edited.
2. ``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl``, applies every
   patch in order, and writes design descriptions that name the copy
   (``build/eco/designs/LEVEL.json``). It stops on a patch that does not
   apply exactly or that reaches outside ``rtl/``. With no patches it
   copies the RTL unchanged.
3. ``make eco-synth`` synthesizes both levels from the copy into
   ``build/eco/synth``, with stamps of their own.
4. Write the edits of the routed database in ``eco/LEVEL.tcl``, with
   ``set eco_kind functional``. No tool computes them: we compare the new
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
section on spare cells gives (22 groups in the partition, 9 at the top). A
metal-only ECO connects some of them into the logic in place of, or beside,
the cells that are there. The edits go in ``eco/LEVEL.tcl``:

.. code-block:: tcl

   set eco_kind metal
   # a spare NAND between two existing nets and a register's input
   reconnect spare_G_nand2_N A NET_A
   reconnect spare_G_nand2_N B NET_B
   reconnect spare_G_nand2_N Y eco_net_1
   reconnect REGISTER D eco_net_1

``reconnect INSTANCE PIN NET`` takes the pin off its net and puts it on
``NET``, which is created if it does not exist. It clears ``dont_touch`` on
the instance, its old net and the new one, since the spares and their tie
nets carry it until a change takes them. The names in capitals stand for
those of the change; ``reports/spares.txt`` of the level lists the groups and
their sites. ``make eco-LEVEL`` then runs the change stage, fill and GDS as
for a functional ECO.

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
     - removes the wires of the nets whose pins changed, ends the
       incremental global route and routes in detail; antenna repair
       as in the flow
   * - write
     - the routed database under the level's routed stage name in
       ``build/eco/pnr/LEVEL``, the list of rerouted nets
       (``reports/eco.nets.txt``), parasitics and timing reports

The fill stage and the GDS of the flow then run on that folder. The stage
copies the signed-off ``8_final.def`` beside it as ``start.def``, which the
sign-off's frozen check compares with.

At the top, the router can move wires of nets that the change did not
touch, and the flow's own repair ECO reroutes every signal wire because a
reroute of the touched nets alone left shorts in the centre channel that
later router calls did not clear. If the change stage stops there with
router violations, the wires of the nets named in the violations are
removed too and the route is run again. Sign-off's frozen check then shows
which layers changed.

Make targets
============

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco-rtl``
     - copies ``rtl/`` to ``build/eco/rtl`` and applies ``eco/*.patch`` in
       order; writes ``build/eco/designs/LEVEL.json``
   * - ``make eco-synth``
     - ``eco-rtl``, then synthesis of both levels into ``build/eco/synth``
   * - ``make eco-mbf_partition``, ``make eco-mbf_top``
     - the change stage of ``eco/LEVEL.tcl`` on the level's routed database,
       fill and GDS in ``build/eco/pnr/LEVEL``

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
were. A functional ECO keeps ``ports``, ``pins``, ``pin_order`` and
``outline``, and names ``build/eco/designs/LEVEL.json`` as its design and
``build/eco/synth/LEVEL/synth.v`` as ``files.synth``. Where it also keeps
``placement`` and ``clock_tree``, the cells it removed and the registers it
added are listed under ``except``. An ECO of the
partition changes its GDS and timing views, so the top is signed off again
on the new partition.
