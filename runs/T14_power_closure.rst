==========================================
T14: release 1.3, each change and closure
==========================================

Release 1.3's four changes came from run W1's breakdown: 1,098 of the
partition's 4,127 registers took every clock edge, and sign-off charged
0.62 mW a bank for ``A_DIN``, which one capture register drove with a new
tile in every cycle. This run measured each change alone and then closed the
layouts of all four together. Every figure is sign-off 1.6d's, typical
corner for power and the mission workload over its sustained window, with
the partition's activity from ``dut.u_part_ne`` unless NW is named.

Each change alone
=================

Each variant is release 1.2's RTL (``167e107``) with one change from
``2a22028``, and the rest of the tree at ``e4eddfd`` (the frozen outline),
laid out in a clone of its own to ``8_final`` at four router threads and
measured with ``signoff run signoff/mbf_partition.toml --only power``:

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - NE (mW)
     - saving (mW)
   * - release 1.2 (W1)
     - none
     - 32.381
     -
   * - A
     - the switch-tile stages and the column join load through clock gates in their own cycle
     - 28.198
     - 4.183
   * - C
     - one capture register a bank, loaded in the bank's two capture cycles
     - 30.519
     - 1.862
   * - B
     - the read-data registers load after their bank's reads, and in every cycle of a test
     - 31.680
     - 0.701
   * - all four (layout L3 below)
     -
     - 25.739
     - 6.642

The savings add up to 6.746 mW, 0.10 mW more than all four together, which
is within the spread of a layout. Variant C's saving is the banks' pin power
(``macro_power_mw`` fell from 14.05 to 12.19 mW in L1), and A's is mostly the
clock pins and tree of 672 registers. Every change is kept.

Closure of the layouts
======================

The layouts were built in the development tree at eight router threads.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
     - result (sign-off)
   * - L1
     - ``e4eddfd``
     - release 1.3's RTL in release 1.2's outline (64.0% scan netlist)
     - partition setup -0.131 ns (``bist_start`` to the memory test's clock gate), hold +0.056 ns; NE 25.309 mW, NW 24.622 mW
   * - L2
     - ``f02f3d1``
     - two buffers at that gate's clock pin
     - flow only: ``bist_done`` and ``bist_miss`` -0.17 ns, since the controller's registers behind the gate moved as late; reverted (``b6b766e``)
   * - L3
     - ``7c8c30f``
     - ``bist_start`` gets 3.0 ns inside the partition, the top 5.0 ns
     - partition +0.116 ns setup (``col_part_out``), +0.053 ns hold; NE 25.739 mW. Top +0.038 ns setup, +0.047 ns hold
   * - L4
     - ``8705d84``
     - the ECO stage trades delay cells for setup where hold allows, and repairs hold to 0.08 ns at the top
     - partition as L3; top +0.177 ns setup, +0.082 ns hold; flat func slow +0.217 / +0.257 ns, fast +1.736 / +0.077 ns. The top's electrical check failed in a CI run: ``u_event_map.u_bank_0.u_macro/A_DOUT[6]`` 81.71 fF against 64 fF
   * - L5
     - ``49fdf8f``
     - the ECO stage repairs load and slew limits once more on the rerouted, extracted design
     - partition unchanged (same DEF); top +0.174 ns setup, +0.082 ns hold, electrical, routing and antenna PASS

In L1 the tree clocked the memory test's gate at 0.47 ns, 1.35 ns ahead of
the mean arrival from which the port budgets count, and ``bist_start`` goes
through two cells to the gate's enable in the same cycle:

.. code-block:: text

   6.0000    7.8246 v input external delay
             8.1747 v u_mbist.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
             8.4716 ^ u_mbist.u_clock_gate.u_cell/CLK (sg13g2_slgcp_1)
                                       -0.1306   slack (VIOLATED)

In release 1.2's layout the gate sat at 0.84 ns. Buffering its clock (L2)
moved the 84 registers behind it as late, so the budget was split again
instead: the top's path to ``bist_start`` had 3.35 ns of slack in run R3.

In L3 the top missed the floor of +0.05 ns. An AHB-Lite address input kept
four delay cells (1.9 ns at the slow corner) from the hold repair on the
estimated wires, while the routed path had 0.41 ns of hold slack at the fast
corner, and a scan input of the top's memory-test controller read 0.047 ns
of hold. The ECO stage now gives each delay cell on a path still short of
the setup margin the next faster master of a ladder while its output keeps
0.1 ns of hold (43 cells in L4), and repairs hold within 0.08 ns.

The ECO stage reroutes every signal wire after its repair, and that reroute
took the event bank's ``A_DOUT[6]`` net, which an antenna diode 100 um from
the pin had joined at routing, from 33 fF on the global routes to 80 fF. The
stage now extracts the rerouted design and, where a load or slew limit is
broken, repairs it on the extracted wires and routes the changed nets alone.
In L5 one net was repaired and the partition, which had none, came out
unchanged.

L4's top counted every partition with the L3 run: 115.55 mW in sign-off's
figure, against 142.28 mW for release 1.2 counted the same way. The NE
partition drew 41.797 mW on the memory test, against 47.304 mW.

Not checked here: the variants' timing, and their power on the memory test.
