=====================================================
M7: the ready flag after a short event-domain reset
=====================================================

Release 2.1's event interface (``2cd2f9e``) sent the first trigger after an
``rst_evt_n`` pulse that no ``clk_evt`` edge saw low with a ready flag of 1,
although ``evt_ready`` was 0 at that edge. With the shadow set full the
trigger swapped, where the specification's Triggers section has it ignored
with TRIG_IGNORED set.

Input: clk at 8.0 ns (7.0 ns alike), ``clk_evt`` at 50 ns, event 0 active and
event 1 in the full shadow set, the sticky bits cleared, ``evt_ready`` 1 and
the handshake idle. ``rst_evt_n`` falls 15 ns after edge E0 and rises 20 ns
later. E1 to E3 carry no trigger, E4 carries a trigger of event 7.

The cause
=========

``request_ready_q`` is loaded with ``take & ready_q``, and ``evt_ready`` is
``ready_q & ready_gate_q``. ``rst_evt_n`` clears the gate at once and
``ready_q`` only on an edge at which ``event_run_late`` is 0:

.. list-table:: Values after each edge, pulse between E0 and E1
   :header-rows: 1

   * - edge
     - ``event_caught``
     - ``event_run``
     - ``event_run_late``
     - ``ready_q``
     - ``ready_gate_q``
     - takes a trigger
   * - E1
     - 1
     - 1
     - 1
     - 1
     - 0
     - yes (cleared with the slot at E3)
   * - E2
     - 1
     - 0
     - 1
     - 1
     - 0
     - yes (cleared with the slot at E3)
   * - E3
     - 1
     - 1
     - 0
     - 1 (release 2.1), 0 (mended)
     - 0
     - no
   * - E4
     - 1
     - 1
     - 1
     - 0
     - 1
     - yes: the ready flag is ``ready_q`` before E4

``event_run`` is low for one period only, so ``event_run_late`` is low only
after E3, and ``ready_q`` still held its 1 from before the reset at E4. A
pulse that one or more edges see low keeps ``event_run`` low for two periods
or more, so ``ready_q`` was already 0 an edge earlier, which is why 60 ns and
110 ns pulses were right.

The mend (``rtl/mbf_event_interface.sv``): ``ready_q`` is cleared at every
edge at which ``event_run`` or ``event_run_late`` is 0. ``event_run`` is the
output of a synchronizer clocked by ``clk_evt``, so ``rst_evt_n``'s
asynchronous tree reaches neither ``ready_q``'s nor ``request_ready_q``'s
data or enable input. ``evt_ready`` still rises at the fifth edge after the
release, and the gate still opens on an edge at which ``ready_q`` is cleared.

The other registers that ``rst_evt_n`` clears only on ``clk_evt`` edges were
read for the same stale value at the first edge that takes a trigger after
the release (the edge after ``event_run`` returns to 1):

.. list-table::
   :header-rows: 1

   * - register
     - at the first edge that takes a trigger
   * - ``slot_q``, ``busy_q``
     - 0: cleared by ``event_run`` itself at the edge before
   * - ``take_late_q``
     - 0: ``take`` needs ``event_run``
   * - ``u_sent_sync`` (``start`` two edges earlier)
     - can hold a start from the second edge after the assertion, whose
       request ``u_request_reset`` held back; it can only clear the slot,
       which is then already empty, and a trigger taken at that edge wins
   * - ``ready_q``
     - stale 1 in release 2.1 after a pulse that no edge sees; 0 now

Tests
=====

``event_pulse_idle`` in ``tb/mbf_tb.sv``, run by ``reset_alone_tests`` in
the ``resets`` and ``handshake`` tests, gives the input above with pulses of
1, 20, 60 and 110 ns, 0.3 ``clk_evt`` periods after an edge, and a trigger
of event 7 at the fourth edge after the release. It checks that
``evt_ready`` is 0 before and at that edge, and that STATUS then reads
TRIG_IGNORED 1, SWAPPED 0 and both events unchanged. The model already gave
the trigger the ready flag of ``evt_ready`` at the edge.

.. list-table::
   :header-rows: 1

   * - design
     - ``resets`` at 8.0 ns
     - ``resets`` at 7.0 ns
   * - release 2.1's event interface (this tree's testbench in a worktree at
       ``fa75d12``)
     - FAIL: STATUS 0x0007_0215 after the 1 ns pulse and 0x0007_0715 after
       the 20 ns pulse, the 60 and 110 ns cases then start from a wrong state
     - FAIL, the same
   * - ``5b6644c``
     - PASS
     - PASS

With the mend, ``tb/run.sh`` passed every test (18 runs), and ``resets``,
``handshake`` and ``triggers`` passed at ``clk`` 7, 8 and 25 ns and with
``clk_evt`` at 16 ns. The bad input
``tests/mutants/mbf_top_check_ready_stale_after_pulse.patch`` restores
release 2.1's ``ready_q``; ``make sim-mutant
MUTANT=mbf_top_check_ready_stale_after_pulse PLUSARGS="+test=resets
+period_ns=7"`` catches it. The bad input ``guard_ready_toggle`` was ported
to the new line.

Not covered: a synchronizer that resolves late (zero-delay simulation), and
pulses within a setup window of a ``clk_evt`` edge.
