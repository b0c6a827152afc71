==============================
M1: mutant draws and survivors
==============================

The first draw on the top (``signoff run signoff/mbf_top.toml --only
coverage,mutants`` at commit ``8d70b3b``) passed coverage and the draw over
all modules, and failed the control draw:

::

  FAIL  mutants      1 of 2 items passed, 523 s
          fail control: 60 % (at least 70), 12 of 20 caught

The partition's draw passed (28 of 30, 18 of 20). The survivors were answered
with sharper tests (commit ``e812eb1``): every channel swept through all 56
bus ends and the zero codes with events in every bank, a held trigger behind
a swap across a fabric reset with an exact STATUS value, a deep-delay read
of a word written before the reset, and ``evt_ready`` edge by edge after
``rst_evt_n``. The model had also marked the whole configuration unknown
after every mid-traffic reset, because it timed event-map writes with a
counter that restarts at reset; it now uses one that never does.

.. list-table::
   :header-rows: 1

   * - level
     - all (before, after)
     - control (before, after)
   * - mbf_top
     - 26 / 30, 28 / 30
     - 12 / 20, 17 / 20
   * - mbf_partition
     - 28 / 30, 28 / 30
     - 18 / 20, 18 / 20

Survivors that remain change nothing at the top's ports: the forward
registers' clock-gate enables (the crossbar takes the west row ends in a
cycle where the held and reloaded values agree), fine codes without reset
(the routes reset to 0 and swap after them), and two handshake mutants that
show only with a fabric clock slower than about 15 ns.
