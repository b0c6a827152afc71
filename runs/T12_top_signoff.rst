====================================================
T12: first sign-off of the 1.574:1 top, two misses
====================================================

``signoff run signoff/mbf_top.toml --record`` on the layout that ``make
mbf_top-final`` built at commit ``87ca843`` (held-set crossbar, 240 um east
strip, spares, partition of run P6): SIGNOFF FAIL, 28 checks passed, two
failed. Slack, DRC (590 rules), LVS, IR, antenna, clocks and electrical all
passed, with setup +0.187 ns and hold +0.085 ns.

::

   FAIL  constrained  18 of 19 items passed, 150 s
           fail crossings/shift: clk to clk_evt: no bound on the paths to
           u_event_interface.held_index_q[0]$_DFFE_PP_/SCE, ... and 20 more;
           clk_evt to clk: no bound on the paths to
           u_ahb_slave.hrdata_q[0]$_DFF_PN0_/SCE, ... and 2640 more
   FAIL  exceptions   2 of 3 items passed, 150 s
           fail paths: 2 of 13 exceptions match no path in any mode:
           set_false_path at constraints/mbf_top.common.sdc:86,
           set_false_path at constraints/mbf_top.common.sdc:87

Both come from one change. With ``scan_en`` timed in the shift mode, its
20 ns budget at the port exceeded the 8 ns bound of the clk to clk_evt
crossing at the 22 event registers of chain 5. The constraints of that
commit gave ``scan_en`` input delays against both clocks and cut each
clock's delay from the other clock's registers with full false paths. Those
left the crossings without a bound, and as written (``-from`` a clock,
``-through`` the port) they matched no path.

The fix (commit ``e87ac9e``) gives ``scan_en`` one input delay, against
``clk``, and bounds its paths to the ``clk_evt`` registers by the shift
period, 40 ns with the clock trees left out, which leaves 20 ns for its tree
there. The layout flow reads the same file, so the top was laid out again.
The new layout then missed one load limit, which the earlier one had met:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
   u_event_map.u_bank_3.u_macro/A_DOUT[6] 64.08 fF (at most 64)

The ECO stage repairs loads with 10% in hand and then routes every signal
wire again; this net came back 11% longer. The top's ECO now keeps 20% in
hand on loads (slew stays at 10%). On that layout sign-off's constrained,
exceptions, sdc, slack, clocks, electrical, routing, antenna and crossings
checks all passed (setup +0.113 ns, hold +0.082 ns), and the whole run
followed in the release run R1.

The figures that this run wrote to ``runs/signoff.csv`` were taken out again,
since the run failed.
