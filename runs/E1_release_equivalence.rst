===============================================
E1: release 1.2's RTL against release 1.1's
===============================================

The memory test must leave the mission function as it was. ``make
equiv-release`` synthesizes release 1.2 flat and runs two jobs of the
equivalence checker: the netlist against 1.2's own RTL (link), which keeps
synthesis out of the result, and the same netlist against release 1.1's RTL
(``f03e475``) from reset. Both releases sit in the same wrapper: ``scan_en``
(and at the top ``scan_mode``) held at 0, the partition's new test inputs
tied to 0 and its test outputs left out, and at the top ``ahb_hsel`` held low
for addresses 0x2004 to 0x2017, so that both see the same transfers and no
test is started. The macros are compared through a model of the kit's BIST
pin multiplexer in front of an opaque array, because 1.2 drives the BIST
pins from registers without reset, which the macro ignores while
``A_BIST_EN`` is low. Each level's check with one mission bit flipped must
differ (``make equiv-release-check``).

.. list-table::
   :header-rows: 1

   * - job
     - RTL
     - link
     - against release 1.1
   * - partition
     - ``10f20ff`` (release 1.2)
     - equivalent, 7 s
     - equivalent, 6 s
   * - partition, one bit flipped in the column join
     - ``10f20ff``
     - equivalent
     - differs, as it must
   * - sequencer alone, test start held at 0
     - ``e4d8a85``
     - equivalent, 1 s
     - equivalent, 4 s
   * - top, partitions flat
     - ``e4d8a85``
     - equivalent, 31 s
     - no answer in 1,235 s (budget spent)
   * - top, partitions and sequencer as boxes
     - ``e4d8a85``
     - equivalent, 4 s
     - no answer, 413 s
   * - top, one bit flipped at ``ch_data[0]``
     - ``e4d8a85``
     - equivalent, 31 s
     - differs at ``ch_data[0]`` in frame 4, 108 s
   * - top, partitions flat
     - ``10f20ff`` (release 1.2)
     - equivalent, 32 s
     - no answer in 1,309 s (budget spent; no relation between the registers found)

The partition is proved equal to release 1.1 in mission mode. The top is
not: the checker finds no proof within its budget, whole or with the
partitions and the sequencer as boxes. In the flat job it stops at six
one-step differences in the sequencer, where release 1.2's trigger decision
also waits for a swap that a test can abandon; that term is redundant while
no test runs, which the sequencer's own job proves in 4 s, and the top's job
does not find. The top's 1,264 registers without a partner are the new test
logic, idle only because no write reaches MBIST_CONTROL. The top's
equivalence stays open. At the top the evidence is the sign-off bench,
whose mission tests pass against the reference model with no test
started.
