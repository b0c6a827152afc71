=====================================
G2: the resets sweep at clk 7.0 ns
=====================================

The 143 MHz grade runs ``clk`` at 7.0 ns with ``clk_evt`` at 50.0 ns.
``make sim-sweep`` now starts there: ``tb/run.sh sweep`` runs ``resets`` and
``reset_sweep`` at ``clk`` 7, 8, 10, 12, 14, 16, 18, 20, 22, 24 and 25 ns, and
``sweep-full`` steps from 7.00 ns. Both tests pass at every point, but a pass
does not show that each reset still meets the handshake in the state it was
written for. Some resets are placed from ``period_ns``, others at fixed times
after the ``clk_evt`` edge that takes a trigger, which at 7.0 ns is a
different number of ``clk`` edges.

Method
======

``make sim-grade-placement`` builds the top-level testbench, unchanged, with a
passive observer bound into it (``tests/grade/mbf_tb_observer.sv``). At each
assertion of ``rst_n`` or ``rst_evt_n`` the observer prints the time since the
last edge that took a trigger and the handshake state: the request, the
fabric's first synchronizer stage, the synchronized request, the fabric's
acknowledge and the event side's synchronized acknowledge. The runs at 8.0
and 7.0 ns make the same resets in the same order (50 in ``resets``, 32 in
``reset_sweep``), so they are compared pair by pair:

::

  8.0 ns: OBSERVE rst_n falls 170.3 ns after trigger 24, 21 clk edges: request 0, fabric stage 0, seen 0, acknowledge 1, acknowledge seen 1
  7.0 ns: OBSERVE rst_n falls 170.3 ns after trigger 25, 24 clk edges: request 0, fabric stage 0, seen 0, acknowledge 0, acknowledge seen 1

Results
=======

.. list-table:: Resets of ``resets`` and ``reset_sweep``, handshake state at 7.0 ns against 8.0 ns
   :header-rows: 1

   * - case
     - placed by
     - resets
     - state at 7.0 ns
   * - fabric reset meeting a swap and a held trigger
     - ``clk_evt`` edges, then 1.7 ns
     - 1
     - kept
   * - resets in mid-traffic, fabric reset during map writes
     - idle handshake
     - 4
     - kept
   * - fabric reset 4, 40 and 120 ns after the taking edge
     - fixed times
     - 3
     - kept
   * - fabric reset 170 ns after the taking edge
     - fixed time
     - 1
     - **not kept**: the fabric's acknowledge has already fallen
   * - event-domain reset 4, 40, 120 and 170 ns after the taking edge
     - fixed times
     - 4
     - kept
   * - sweep points, 0.4 ns about the first three ``clk`` edges and the next ``clk_evt`` edge (in both tests)
     - ``period_ns``
     - 32 + 32
     - kept, 64 of 64
   * - resets alone with the acknowledge high
     - ``clk_evt`` edges, then 2 ns
     - 5
     - kept

At 8.0 ns the fabric reset 170 ns after a swap's trigger is the only case
that resets the fabric while it still holds its acknowledge after the
request has fallen. At 7.0 ns three more ``clk`` edges have passed and the
acknowledge has dropped, so the case repeats the state of the event-domain
reset at 170 ns, and no reset of the sweep meets that phase of the
handshake at the new grade. The fixed times of the other cases fall inside
phases of the handshake that last at least one ``clk_evt`` period, which is
why they keep their state.

.. list-table:: ``make sim-sweep`` at the two grades (total 19.5 s for 22 runs, after a build of 155 s)
   :header-rows: 1

   * - run
     - 7.0 ns
     - 8.0 ns
   * - ``resets``
     - BENCH PASS, 1.19 s
     - BENCH PASS, 1.14 s
   * - ``reset_sweep``
     - BENCH PASS, 0.50 s
     - BENCH PASS, 0.46 s
   * - sweep points, swapped and dropped
     - 28 and 4
     - 28 and 4

Handshake and triggers tests
============================

``sweep-full`` adds the ``handshake`` test. Its short ``rst_evt_n`` pulse
waits 3.5 ``clk`` periods after a fabric reset and then for the next
``clk_evt`` edge, so at 7.0 ns it falls one ``clk_evt`` period earlier in the
handshake (97.5 ns after the taking edge instead of 147.5 ns). In all eight steps the
fabric's acknowledge is still high, which is what the case needs (run M2),
but the event side has not yet seen it, where at 8.0 ns it has. Its fabric
resets 1 ns after an edge walk across the ``clk`` period and cover both sides
of the first synchronizer stage at both grades.

The same observer shows the ``triggers`` test's second triggers, meant for one
``clk_evt`` edge before, at and after the return of ``evt_ready``. At 8.0 ns all
nine land as meant. At 7.0 ns five do: in phase 0 the trigger meant for one
edge before comes two or more edges early, and in phase 2 all three land one
edge late. ``make sim-grade-handshake`` places these triggers from the clock
periods and checks each placement (see ``tests/grade/``).

Open
====

- A fabric reset while the acknowledge outlives the request is not made at
  7.0 ns. The top-level testbench is locked, so the case needs a test of the
  project's own, placed from ``period_ns``.
- The comparison covers the 8.0 and 7.0 ns runs only. The other sweep points
  were judged by their verdicts alone.
- The observer reads the event interface's registers by name, so it follows
  the RTL's hierarchy and must change with it.
