======================================
M4: event-domain reset after a trigger
======================================

Run M2 left one finding open. ``+test=resets`` failed on the RTL with ``clk``
at 24.0 ns and ``clk_evt`` at 50.0 ns, inside the clock ratio that the
specification allows, at an event-domain reset asserted 40 ns after a
trigger that swaps:

::

  [116976000] %Error: mbf_tb.sv:154: Assertion failed in mbf_tb.mismatch:
      cycle 387 (116976000) fe_gain partition 0: expected 0000000000000004, got 0000000000000001

Cause
=====

The reference model was wrong, not the RTL. The request and the
fabric's decision were traced in a copy of the bench with print lines in the model and
on ``u_event_interface.trigger_valid`` (commit ``4cb10ec``, build folder
only):

::

  116653.3 ns  clk_evt edge takes the trigger (index 3, ready flag 1), model cycle 374
  116676.0 ns  first clk edge after it: the request synchronizer's first stage samples 1
  116693.3 ns  rst_evt_n falls, request_q clears; model cycle 375, one fabric edge seen
  116700.0 ns  second clk edge: request_seen rises from the first stage
  116724.0 ns  trigger_valid sampled high (index 3, ready 1), model cycle 376
  116976.0 ns  first output with the new gain; the model still expects the old one

The specification allows this. A trigger within three ``clk`` cycles of the
assertion may or may not take effect, with its own index, and the fabric
sees a request at the second ``clk`` edge after the ``clk_evt`` edge that
raised it (sections Resets and Handshake). Here the first stage had sampled
the request 17 ns before the reset, so the RTL swapped exactly as if no
reset had come. The model instead marked such a request as undecided and
acted on it only when ``evt_ready`` next rose, dated at the reset's cycle.
For a swap the outputs change about ten cycles after the request, long
before ``evt_ready`` rises, so the first output with the new event was a
mismatch. At ``clk`` 8.0 ns the bench's reset 4 ns after a trigger always
came before the first ``clk`` edge, which is why the nominal runs never
reached the case. When the deferred decision came first, as at the points
added below, the old model failed in another way, judging ``evt_ready`` early
against the preload that it had only just started.

Fix
===

The model now decides as the synchronizer does (commit ``8fa29df``). A
request that an event-domain reset drops is lost if no ``clk`` edge has
passed since its raise, and reaches the fabric at the next ``clk`` edge if
one has, in the cycle that a request without a reset would have. The
specification gained the sentence that says so, with this example
(``1b58345``). The RTL is unchanged, so no ECO was made, and the bench
needed no other change.

Sweep
=====

A new test, ``reset_sweep``, asserts ``rst_evt_n`` 0.4 ns before and after
each of the first three ``clk`` edges and the next ``clk_evt`` edge after the
edge that takes a swap, and walks the ``clk_evt`` edges across the ``clk``
period in four steps (eight in the full sweep). It fails unless some points
swap and some are dropped. ``make sim-sweep`` runs ``resets`` and
``reset_sweep`` at ``clk`` 8, 10, 12, 14, 16, 18, 20, 22, 24 and 25 ns with
``clk_evt`` at 50.0 ns, the range that the specification allows, and is a
step of the CI test. ``make sim-sweep SWEEP=sweep-full`` steps ``clk`` from
8.00 to 25.00 ns by 0.25 ns and adds the handshake test. The sign-off bench
holds twelve runs at most, so the sweep's points also end the ``resets`` and
``handshake`` tests, and sign-off runs them at ``clk`` 8 ns and, for
``handshake``, at 25 ns.

The release 1.0 model (commit ``e87ac9e``) and the fixed one, with the same
bench and RTL, over the full sweep (69 clock periods). With the bench of
commit ``8fa29df``, before the sweep's points ended the other tests:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0 model
     - fixed model
   * - ``resets``
     - 63 pass, 6 fail (20.25, 22.50, 23.75, 24.00, 24.25, 24.75 ns)
     - 69 pass
   * - ``reset_sweep`` (eight phases)
     - 69 fail (first at 8.00 ns: ``evt_ready: rose in cycle 349, before
       the preload could finish (371)``)
     - 69 pass, 56 swapped and 8 dropped at 67 periods, 57 and 7 at two
   * - ``handshake``
     - 69 pass
     - 69 pass

With the bench of commit ``014be04``, where ``resets`` and ``handshake`` end
with the sweep's points (four phases):

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0 model
     - fixed model
   * - ``resets``
     - 69 fail
     - 69 pass, 28 swapped and 4 dropped at 68 periods, 29 and 3 at one
   * - ``reset_sweep`` (eight phases)
     - 69 fail
     - 69 pass
   * - ``handshake``
     - 69 fail
     - 69 pass

The flow's simulator (``tools/``) gives the same verdicts where it was run:
``reset_sweep`` at 8, 24 and 25 ns and ``resets`` at 24 ns pass with the
fixed model, and with the release 1.0 model ``resets`` at 24 ns ends with 567
errors and ``reset_sweep`` at 25 ns with 9,649.

The runs of the full sweep took 79 s in all and those of the short one 5 s,
after a build of about 30 s (commit ``014be04``).

Open
====

- Only the zero-delay RTL and, in sign-off, the bench's netlist runs see the
  new points. A reset that meets the first synchronizer stage as it samples
  can resolve either way in silicon, which the specification allows and the
  bench does not model.
- ``clk_evt`` is simulated at 50.0 ns in the sweep. The handshake runs at
  16.0 ns with ``clk`` at 8.0 ns remain, outside the timed range.
