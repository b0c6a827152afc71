==========
ECO folder
==========

This folder holds the changes of an ECO on the signed-off layouts. It holds
release 1.5's change, STATUS bit 4 made on the top's spare cells. How an ECO
is run and signed off is described in the ECO document (``doc/eco.rst``).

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

The bench on the copy runs with ``bash build/eco/tb/run.sh``.
``make eco-bench-selftest`` applies the bad inputs of
``tests/mutants/mbf_top_check_swapped_*.patch`` to the copy, and each must
fail its run with the message of the check it was written for.

.. list-table:: Patches of release 1.5
   :header-rows: 1

   * - patch
     - contents
   * - ``001_swapped_rtl.patch``
     - STATUS bit 4, SWAPPED, in the AHB-Lite slave and the sequencer
   * - ``002_swapped_model.patch``
     - SWAPPED in the reference model, judged in every STATUS read
   * - ``003_swapped_bench.patch``
     - the bench's STATUS values with SWAPPED, and its cases in the existing
       runs

Each patch begins with a few lines that give the reason for the change
(``patch`` ignores the text before the first ``---`` line).

A patch is never applied to the frozen folders themselves while the layouts
built from them are in use. Once a release takes the change into the RTL, its patch
leaves this folder in the same commit.
