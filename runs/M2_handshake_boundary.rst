==============================================
M2: handshake mutants at the clock-ratio limit
==============================================

Two control mutants of the event interface survived the draws of run M1 and
of every later sign-off of the top:

::

  survivor 101 (control): rtl/mbf_sync.sv:13: u_event_interface.u_acknowledge_sync.q is never reset
  survivor 110 (control): rtl/mbf_reset_sync.sv:12: u_event_interface.u_event_reset.stage stuck at 1

The bench ran only at ``clk`` 8.0 ns and ``clk_evt`` 50.0 ns, and the
specification set no limit on the ratio of the two clocks.

Cause
=====

The request and acknowledge exchange is interlocked and needs no ratio. An
event-domain reset is the exception, because it clears the request and the
acknowledge synchronizer while the fabric may still hold its acknowledge. The
fabric drops that acknowledge at most three ``clk`` periods after the request
falls. The RTL samples it first at the third ``clk_evt`` edge after the release
of ``rst_evt_n``, at least two ``clk_evt`` periods after the assertion, so it
needs 3 x T(clk) < 2 x T(clk_evt). Mutant 110 leaves reset one edge sooner and
samples at the second edge, so it needs 3 x T(clk) < T(clk_evt). The nominal
clocks meet both (24 ns against 50 ns), which is why the bench never saw it.
With ``clk`` slower than T(clk_evt) / 3 (16.7 ns at 50 ns), it takes the old
acknowledge as the answer to the next trigger and sends a held trigger early.

Mutant 101 is equivalent in mission mode at every ratio. Its register loads
the cleared first stage at the first ``clk_evt`` edge of the reset, and the
reset synchronizer holds the handshake in reset through two edges. Everything
that reads the register is in reset until then. It differs only with
``scan_mode`` = 1, where ``rst_evt_n`` reaches the handshake straight from the
port and a pulse can fall between two ``clk_evt`` edges.

The specification now requires a ``clk_evt`` period of at least two ``clk``
periods (section Handshake, Clock ratio), which leaves one ``clk`` period of
the two ``clk_evt`` periods for clock-to-output, setup and a late resolution.
Between T(clk_evt) / 3 and T(clk_evt) / 2 mutant 110 misbehaves while the
RTL is inside its limit, so the limit is where the bench must run.

Runs
====

The test ``handshake`` (commit ``d450c23``) makes a request that a fabric
reset leaves behind, so that the fabric acknowledges it and drops it. It
pulses ``rst_evt_n`` for 2 ns, ending 0.5 ns before a ``clk_evt`` edge, while
that acknowledge is high, then triggers events 2 and 3 at the first two edges
that take a trigger. The held trigger must be ignored no sooner than its
handshake allows, and STATUS must then read SHADOW_EVENT 2, TRIG_IGNORED and
SHADOW_FULL. Eight steps walk the ``clk_evt`` edges across the ``clk`` period.
``tb/run.sh`` runs it at the nominal clocks and at the limit from both sides.
The mutants were applied by hand to copies of the RTL in the build folder.

::

  handshake            BENCH PASS   0.06 s
  handshake-slow-clk   BENCH PASS   0.05 s
  handshake-fast-evt   BENCH PASS   0.06 s

  110, handshake-slow-clk: step 0: the held trigger was ignored 295.8 ns after the
       first was taken, before its handshake could return (325.0 ns)
  110, handshake-fast-evt: step 0: the held trigger was ignored 92.4 ns after the
       first was taken, before its handshake could return (104.0 ns)

The simulator of the flow gives the same verdicts on the three runs: the RTL
passes, and mutant 110 ends with 7 and 6 errors at the two limit runs. The
other nine tests pass on the RTL at both limit points, and miss both mutants
there. A sweep of ``clk`` at ``clk_evt`` 50.0 ns (``+period_ns``,
same commit) places the limits where the reasoning puts them. The bench's
pulse ends 2.5 ns before the edge, which moves the RTL's limit to 34.2 ns
and mutant 110's to 17.5 ns:

.. list-table::
   :header-rows: 1

   * - ``clk`` (ns)
     - 17
     - 18 to 35
     - 36
     - 40
   * - RTL
     - pass
     - pass
     - fail (step 6, 378.8 ns against 380.0 ns)
     - fail (step 2, 397.2 ns against 400.0 ns)
   * - mutant 110
     - pass
     - fail (all but 19)
     - fail
     - fail

Result
======

The three runs were then listed in ``design.json`` (commit ``29c0472``), and
the sign-off's bench and mutant draw of the top ran on them
(``signoff run signoff/mbf_top.toml --only bench,mutants -j 3``). The RTL
did not change, so the draw holds the same mutants under the same numbers:

::

  PASS  bench        16 of 16 items passed, 46 s
  PASS  mutants      2 of 2 items passed, 472 s
          note: survivor 93 (control): rtl/mbf_sequencer.sv:190: u_sequencer.take_swap inverted ...
          note: survivor 101 (control): rtl/mbf_sync.sv:13: u_event_interface.u_acknowledge_sync.q is never reset
  110,control,caught,"test=handshake,period_ns=25",rtl/mbf_reset_sync.sv:12: ...

The draw's netlist confirms the reading of mutant 101 above: it ties the
register's reset pin inactive, so the register keeps loading the first stage.

.. list-table::
   :header-rows: 1

   * - draw of ``mbf_top``
     - all
     - control
   * - before (run M1, after its fixes)
     - 28 / 30
     - 17 / 20
   * - after (run M2)
     - 28 / 30
     - 18 / 20

.. list-table::
   :header-rows: 1

   * - mutant
     - before (run M1 and later draws)
     - after (run M2)
   * - 101, acknowledge synchronizer output without reset
     - survived
     - survives, equivalent while ``scan_mode`` is 0
   * - 110, ``clk_evt`` reset synchronizer first stage stuck at 1
     - survived
     - caught by ``handshake-slow-clk`` and ``handshake-fast-evt``

Open
====

- ``+test=resets`` fails on the RTL at ``clk`` 24 ns, inside the limit
  (``fe_gain`` partition 0 at 116,976 ns). Its event-domain resets sit at
  fixed times after a trigger edge, and at that clock the one at 40 ns meets
  the fabric's two-edge window. The model probably dates that ambiguous
  trigger at the reset's cycle instead of the fabric's, but this was not
  confirmed. Only the three handshake runs are run away from the nominal
  clocks.
- The layout is timed with ``clk_evt`` at 50.0 ns only. Faster ``clk_evt``
  periods within the limit are untimed.
- The margin of one ``clk`` period is reasoned, not simulated with delays.
  No gate-level run of the new test was made.
- At 35 ns the RTL's window is 0.8 ns wide and the eight phase steps miss it.
