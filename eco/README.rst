==========
ECO folder
==========

This folder holds the changes of an ECO on the signed-off layouts. It holds
no live change at present. Release 1.5's change (STATUS bit 4, SWAPPED) has
been taken into ``rtl/``, ``tb/`` and ``model/`` for release 2.0, and its
patches and the edits of ``mbf_top.tcl`` stand at tag ``v1.5``, which still
builds that release. How an ECO is run and signed off is described in the
ECO document (``doc/eco.rst``).

A change is made of these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NNN_name.patch``
     - a change to the frozen RTL, testbench or model, as a unified diff
       from the project's root (``--- a/rtl/...``, ``+++ b/rtl/...``)
   * - ``mbf_partition.tcl``, ``mbf_top.tcl``
     - the edits of that level's routed database, and ``eco_kind``
       (``metal`` or ``functional``)

``make eco-rtl`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco``
and applies every patch in the order of its name, so the number in front
gives the order. A patch must apply exactly, without fuzz, to the copies as
the patches before it left them, and may touch files under those three
folders only; otherwise the target stops. A patch is made with git from an
edit that is then reverted:

.. code-block:: sh

   git diff rtl/ > eco/001_name.patch
   git checkout rtl/
   make eco-rtl

Each patch begins with a few lines that give the reason for the change
(``patch`` ignores the text before the first ``---`` line). The bench on the
copy runs with ``bash build/eco/tb/run.sh``.

The edits of a level's routed database name the nets and cells of one
layout, so they are written against the signed-off layout that the change is
for and never carried over to a new one. ``tests/cases/eco/rehearsal.tcl`` is
an example of a metal-only change that finds its spares by name at run time,
and ``make eco-selftest`` runs it on the main build's top.

A patch is never applied to the frozen folders themselves while the layouts
built from them are in use. Once a release takes the change into the RTL, its
patches and edits leave this folder in the same commit.
