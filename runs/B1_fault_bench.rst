=====================================
B1: the memory test's fault bench
=====================================

The sign-off bench may not reach inside the design, and its memories are
all good, so the memory test's detection was checked by the project's own
fault bench (``tests/faults``, ``make fault-bench``). Each run forces one
fault into one macro's simulation model, the kit's model unmodified, runs
the test over AHB-Lite and checks that MBIST_RESULT names that macro alone
and that MBIST_FAILURE holds the first failure that a reference of the
specified sequence gives for the same fault. The fault models are those of
``tests/faults/README.rst``: a stuck cell, a cell that cannot rise or fall,
two aliased addresses, idempotent coupling of neighbouring bits of a word,
coupling of one bit between two words (inversion and both forcings, both
address orders), an ignored mask bit, and the coupling of two bits of equal
parity, which the test cannot find.

Run at commit ``97814e3`` (the RTL of release 1.2), 15 cores:

::

  class             0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19  caught
  none              .                                                           clean (control)
  stuck0            x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  stuck1            x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  rise              x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  fall              x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  alias             x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  bit_coupling      x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  word_coupling     x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  mask              x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  x  20 of 20
  parity_coupling   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  0 of 20 (missed by the algorithm)
  build 33.7 s, 181 runs 10.6 s, total 47.8 s
  FAULT BENCH PASS

Every detectable class is caught in every one of the 20 macros, and no run
reports another macro. The coupling of bits two apart is never activated,
since every element writes bits of equal parity alike, and it is listed as
not detected in the specification (Memory test, Faults detected). The
opposite forcing between such bits is caught in element 2.

The bench was seen to fail on a bad controller. ``make fault-bench-selftest``
applies ``tests/faults/skip_element.patch``, which takes the controller from
element 5 to element 7, and runs the short form: the ignored mask bit in
macro 3 is then missed (MBIST_RESULT 0x00000 where the reference gives
0x00008), and the self-test passes because of that miss.

Not checked: two faults at once, so the lowest index among macros that fail
in the same read is exercised by the sign-off bench's fail-path check of all
20 memories, not here; faults in the macro's read decoder, retention and
read disturb. The fault models and the reference share one fault function,
so a wrong model would be wrong in both. CI runs the short form, one fault a
class on rotating macros, which would not notice a controller that drops the
read of element 4 or skips element 5: the full form catches those in 4 and
1 runs, because the second background repeats each element.
