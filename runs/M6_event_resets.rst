============================================
M6: the event interface under a fabric reset
============================================

Two faults of release 2.0's event interface (``a667fbf``) came from the same
cause: ``rst_n`` acted on the event side only through registers that it
clears at once, while registers that it does not clear read them.

- A held trigger was lost when ``rst_n`` stayed low longer than the
  handshake. The reset cleared the fabric's acknowledge, the event side then
  found the handshake idle and sent the held trigger into the resetting
  fabric, and after the release the fabric took that request for the
  left-over one and dropped it. ``evt_ready`` then stayed low for good.
- ``take = evt_trigger & ready_reset_n``, with ``ready_reset_n`` cleared
  asynchronously by ``rst_n``, fed the data or enable inputs of ``held_q``,
  ``held_index_q``, ``request_q``, ``request_index_q`` and
  ``request_ready_q``, which ``rst_n`` does not reset. An assertion inside
  the setup window of a ``clk_evt`` edge that carried a trigger could split
  them, and a slot could then go out with another event's index.

The same kind of path ran from ``rst_evt_n``: the request and held registers
that it clears fed the enables of the index registers, which it does not.

The design
==========

Every trigger that is taken goes into one slot (``slot_q``,
``slot_index_q``), and a later one replaces it. The slot is sent as a request
whenever the handshake is idle and the fabric is out of reset, and it empties
two ``clk_evt`` edges after its request went out, unless a later trigger has
replaced it by then. ``rst_n`` stops a request from going out through
``start``, which only registers that ``rst_n`` clears read, so a trigger in
the slot at the assertion stays there for any length of reset.

.. list-table:: Event-side registers and the resets that reach them
   :header-rows: 1

   * - registers
     - cleared at once by
     - data and enable inputs see
   * - ``request_q``
     - ``rst_n`` and ``rst_evt_n`` (``u_request_reset``)
     - ``start``, the acknowledge
   * - ``busy_q``, ``request_index_q``, ``request_ready_q``, ``ready_q``, the
       acknowledge and full synchronizers
     - ``rst_n`` (``u_fabric_reset``)
     - ``start`` and ``rst_n``'s tree; ``rst_evt_n`` only through
       ``event_run`` and ``event_run_late``, which are synchronous
   * - ``ready_gate_q`` (``evt_ready = ready_q & ready_gate_q``)
     - ``rst_evt_n`` (``u_event_reset``)
     - ``event_run_late``
   * - ``slot_q``, ``slot_index_q``, ``take_late_q``, ``event_run_late``
     - none (``slot_q`` is cleared on the edges of ``event_run``)
     - ``evt_trigger``, ``evt_index`` and the synchronized views
   * - ``u_fabric_run`` (``rst_n``), ``u_event_run`` (behind ``event_caught``),
       ``u_sent_sync`` (``start``)
     - none
     - a reset's tree at the first stage, which is there to resolve it

``event_caught`` holds a pulse of ``rst_evt_n`` of any length for the two
stages behind it, so the slot and the busy copy of the handshake are cleared
on the third edge after the assertion. The gate opens on the edge after its
own release at which ``event_run_late`` is still low, which it is until the
fourth edge after the release, and ``ready_q`` is cleared on that same edge,
so ``evt_ready`` cannot pulse after a short reset.

Behaviour that changed, and is written into the specification (Triggers,
Handshake, Clock ratio and Resets):

- The first edge that takes a trigger after the release of ``rst_evt_n`` is
  the fourth (it was the third). After ``rst_n`` it is still the third.
- The first two edges after the assertion of either reset still take a
  trigger. After ``rst_n`` it waits in the slot and goes out after the
  release. After ``rst_evt_n`` it is cleared with the slot.
- ``rst_evt_n`` no longer clears the event side's acknowledge synchronizer,
  so after it the event side waits for the fabric to drop its acknowledge.
  The two-clock rule of Clock ratio now follows from the fabric reset.
- A request on its way is dropped by ``rst_n`` on both sides at once, and the
  index and ready flag registers are cleared by ``rst_n``.

The structural check
====================

Zero-delay simulation cannot show the race of the second fault. The race
itself is covered by ``make check-reset-crossings`` (``flow/reset_crossings.py``),
which reads the synthesized top netlist with the cells' roles from the kit's
Liberty, follows each reset's asynchronously asserted tree with ``scan_mode``
and ``scan_en`` at 0, and fails a register of ``u_event_interface`` whose
data or enable input the tree reaches although that reset does not clear
it, unless the register is a first stage listed in
``flow/reset_synchronizers.txt``. Its self-test (``make
check-reset-crossings-selftest``) runs a hand-written netlist of the old
pattern, which must fail, and unreadable inputs.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
   * - release 2.0's event interface (``a667fbf``)
     - FAIL, 9 crossings in 28 registers: ``held_q``, ``held_index_q``,
       ``request_q``, ``request_index_q``, ``request_ready_q`` and
       ``u_acknowledge_sync.stage``, from ``rst_n`` and ``rst_evt_n``
   * - this release (``b983e09`` and later)
     - PASS, 41 registers, 0 crossings, 4 listed first stages

::

  PASS scope u_event_interface: 41 registers, 0 crossings, 4 synchronizer first stages
  known findings outside u_event_interface: 23 (19 registers of 39 bits, 4 macros)

The verdict covers the event interface only. Outside it the check lists 23
known crossings from ``rst_n``, which this release leaves as they are: the
event map's pin and preload registers (``held_write_q`` and ``held_read_q``
take ``rst_n`` at their data input by design, as the specification's Resets
section describes), the memory test's pin registers and ``owned_q``, the
enables of eight clock gates, and the event banks' BIST pins. The partitions
are black boxes to it, so the delay lines' pin registers, which can write a
tile to another word of their bank at an assertion (specification, Coarse
delay), are not checked. The check sees no timing, no glitch and no scan
mode.

Tests
=====

Three testbench runs were added, each also at 7.0 ns and in both top
configurations' bench lists. Results on the previous design (its event
interface in a copy of this tree, with this tree's testbench and model) and
on this one:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - release 2.0's event interface
     - this release
   * - ``held_reset``
     - the request's case: E0 swaps to 4, E1 holds 17, ``rst_n`` 90 ns after
       E1 for 1, 5, 20 and 80 clk edges; event 17 is preloaded (STATUS
       0x0011_0001) and ``evt_ready`` rises
     - FAIL at 20 and 80 edges
     - PASS
   * - ``held_reset_sweep``
     - the same at 3, 47, 145 and 197 ns after E1
     - FAIL at 20 and 80 edges in every phase
     - PASS
   * - ``reset_at_trigger``
     - ``rst_n`` 0.05 ns before, at and after a ``clk_evt`` edge that carries
       trigger Y, in eight phases of the handshake; any event preloaded
       afterwards is Y or the held one, never the swap that went out before
       the reset, and ``evt_ready`` is 0 from the assertion
     - FAIL in 8 of 24 cases, every one with ``rst_n`` 0.05 ns before the
       edge, since the old design does not take Y there (a changed outcome,
       not the race)
     - PASS

``reset_at_trigger`` first failed on this release in 3 of 24 cases, all
0.05 ns after edges 5 and 6. The model, not the design, was wrong: it sent a
held trigger five ``clk_evt`` edges after the fabric took the request, one
edge early (two at ``clk_evt`` = 2 ``clk``). The model now follows the
acknowledge edge by edge across both synchronizers, and every run passes.
A copy of the design whose slot index ignores a trigger during the reset
fails its index check in 4 cases.

The cases that counted the first trigger edge after ``rst_evt_n`` moved by
one edge. ``swap_event_reset`` at ``clk`` 25 ns could no longer put its late
trigger ahead of the swap boundary with its pulse at 3.5 ``clk`` periods, and
the top's mutant 97 (``next_event_q`` loaded outside ``take_swap``) survived
a development draw for it. The pulse now falls 1.25 periods after the
trigger, the case's check that the late trigger lands ahead of the boundary
is back, and it fails on the mutant (``tests/mutants/mbf_top_97.patch``).
The six bad inputs of the event interface were remade on the slot design and
each still fails its named check.

Not covered: the late resolution of a synchronizer (zero delay), the
request that would go out at the very edge at which ``rst_n`` falls (it is
dropped or kept, by how ``u_sent_sync.stage`` resolves), and the second or
late third edge after an assertion.
