======================================================
E3: the decoded fail-path bit against release 1.5's RTL
======================================================

Release 2.0 changes one RTL unit for timing at 7.0 ns: the memory test
controller (``rtl/mbf_mbist.sv``) holds the fail-path bit as a 64-bit
one-hot register, loaded with the start pulse, where release 1.5 held the
6-bit index and decoded it in every compare cycle (run G1). The change keeps
every cycle figure, so it was proved equal to release 1.5's RTL with its
change applied (commit ``820a247``).

The unit was compared alone, with every input free in every cycle and both
designs starting from reset, so the proof covers the memory test in mission
mode, in test mode and across a reset, not only mission operation::

    make equiv-release LEVEL=mbf_mbist EQUIV_RELEASE_BASE=820a247 EQUIV_THREADS=4
    make equiv-release-check LEVEL=mbf_mbist EQUIV_RELEASE_BASE=820a247 EQUIV_THREADS=2

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - ``mbf_mbist`` against ``820a247``
     - equivalent in 4 s (exit 0)
   * - the bad input ``tests/equiv_release/mbf_mbist.patch`` (the mask
       loaded one bit too high)
     - not equivalent in 2 s (exit 1), first difference at ``miss_bit[0]``
       in frame 12, as it must be

The proof is at the unit's default parameters (``HELD_BITS`` 0,
``REPORT_POSITION`` 0), since the proof script takes no parameters. The
partition instantiates it with ``HELD_BITS`` 10 and the top with
``REPORT_POSITION`` 1. These select how the read word is registered and
whether the position is reported, not the changed decode, so both
instances are expected to keep the result, but that is reasoned and not
proved here. Those instances are judged by the locked testbench, the
gate-level runs and the fault bench. The layout's netlists are proved equal
to the RTL by each level's equivalence check, as before.

The partition as a whole was also compared with release 1.5's in mission
mode (``make equiv-release LEVEL=mbf_partition EQUIV_RELEASE_BASE=820a247``,
4 threads, 940 s): no answer (exit 2). The prover found no relation between
release 1.5's 6-bit index register and the 64-bit mask that replaces it
within its budget, so the partition's mission-mode proof stays open and
the unit's proof above stands for the change.
