===================================
M5: the bench and model for SWAPPED
===================================

Release 1.5 adds STATUS bit 4, SWAPPED, by the RTL patch
``eco/001_swapped_rtl.patch``. The frozen bench failed on the patched copy
(workload: STATUS read 0x10215 where the model expected 0x10205; triggers,
ahb, resets and the runs after them as well), since every read after a
swap now shows the flag. The model and the bench change by two more
patches, so ``rtl/``, ``tb/`` and ``model/`` stay as frozen.

Model and bench
===============

``eco/002_swapped_model.patch`` sets the flag at the end of the swap_now
cycle (8 n0 - 2), clears it on a STATUS write with bit 4 in byte lane 0,
lets a swap win over a clear in the same cycle, and clears it on ``rst_n``
only. Unlike the other STATUS bits, which are judged once STATUS has
settled, SWAPPED is judged in every read, because the specification fixes
it to the cycle. Every STATUS read of every run, the traffic around the
resets included, therefore checks it.

``eco/003_swapped_bench.patch`` gives eleven existing STATUS checks their
new values under their old masks (0x0011_090D becomes 0x0011_091D) and adds
the cases to the runs that sign-off already makes:

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - datapath (swap)
     - two swaps of event 2 with clear, trigger and poll; ACTIVE_EVENT and
       SWAPPED must change in the same read
   * - ahb
     - a write of 0x10 after the existing write of 0x08; byte and halfword
       writes to lanes 1 to 3 with 0x18 in every lane, then 0x10 and 0x08
       in lane 0
   * - triggers
     - a write of 0x10 with its data phase one cycle before, in and one
       cycle after the swap_now cycle (reads 1, 1 and 0)
   * - resets, handshake
     - the first STATUS read after ``rst_n`` alone reads SWAPPED 0, after
       ``rst_evt_n`` alone 1; both resets come in traffic with the flag set
   * - mbist_mission
     - a swap in the cycle in which a test takes the banks sets the flag

Bad inputs
==========

``make eco-bench-selftest`` applies each of
``tests/mutants/mbf_top_check_swapped_*.patch`` to the patched copy and
requires the named check to fire. All thirteen cases are caught, for
example:

::

  frozen +test=datapath: ... STATUS 00020206 while polling for the swap from event 1 to 2: SWAPPED and ACTIVE_EVENT disagree
  clear_wins +test=triggers: ... STATUS after a write of 1 to SWAPPED 0 cycles from the swap_now cycle: expected 00030215 under mask ffffffff, got 00030205
  late +test=triggers: ... STATUS after a write of 1 to SWAPPED 1 cycles from the swap_now cycle: expected 00010305 under mask ffffffff, got 00010315
  event_reset +test=resets: ... STATUS 00030205 in the first read after the release of rst_evt_n, expected SWAPPED 1

Sign-off
========

After ``make eco-rtl``, with the patches and bad inputs of commit
``7fa99b6``, ``signoff/mbf_top.eco_swap_flag.toml`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - PASS, 16 of 16 items, 12 runs, 19.4 s of simulation
   * - coverage
     - PASS, lines 905 of 905, branches 302 of 304
   * - mutants
     - PASS, 28 of 30 over all, 19 of 20 in control logic

The survivors are 23, 29 and 111, those of release 1.4 (see
``R5_release.rst``). None was drawn in the new logic, which the bad inputs
cover instead. This run did not judge the lock, since its checkout had no
lock beside it, and made no gate-level runs of the new bench; run R6 makes
both.
