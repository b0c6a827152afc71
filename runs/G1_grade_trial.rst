=====================================
G1: trial layouts at 7.0 ns
=====================================

Release 1.5's RTL, with its change applied, was synthesized, placed and
routed against the 143 MHz grade's SDCs (commit ``820a247``): scan flops,
clock gates, the clock tree, 5% OCV and the 240 ps setup uncertainty all in,
in release 1.4's outline with the flow's settings for 8.0 ns. Each level was
then timed by sign-off's timing group alone (``signoff run
signoff/NAME.grade_143.toml --only timing``), and the flat design by
``flow/flat_timing.tcl`` with the path classes below (``SDC_PREFIX=
constraints/mbf_top.grade_143``, sign-off's extraction of each level).

Paths by class
==============

Worst slack of each class at 7.0 ns, in ns: setup at the slow corner and
hold at the fast corner, functional mode, flat.

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow
     - hold, fast
   * - front-end inputs to capture (NW, NE, SW, SE)
     - +0.191, +0.179, +0.232, +0.168
     - +0.150, +0.156, +0.152, +0.158
   * - front-end gain and frame outputs (NW, NE, SW, SE)
     - +0.704, +0.717, +0.714, +0.725
     - +0.440, +0.434, +0.437, +0.431
   * - delay bank address and write data
     - +4.224
     - +0.097
   * - delay bank read data
     - +0.558
     - +1.719
   * - fine delay
     - **-0.020**
     - +0.147
   * - tile step
     - +0.214
     - +0.221
   * - west row ends into the east adders (north, south)
     - +0.977, +0.985
     - +0.329, +0.330
   * - column join across partitions (``col_part``), worst of four
     - +1.003
     - +0.261
   * - column join inside a partition
     - +0.679
     - +0.230
   * - bus ends to the crossbar (NE, SE)
     - +4.707, +4.689
     - +0.302, +0.279
   * - crossbar to channel register
     - **-0.103**
     - +0.275
   * - channel outputs
     - +2.775
     - +0.170
   * - AHB-Lite inputs
     - +0.247
     - **+0.044**
   * - AHB-Lite outputs
     - +2.029
     - +0.303
   * - event banks' address and write-data phase (S1)
     - +0.247
     - **+0.044**
   * - event banks' read data into the read-data register
     - **-0.040**
     - +1.850
   * - event banks' read data into the preload
     - **-0.098**
     - +1.836
   * - event banks' read data into the memory test's compare
     - +0.194
     - +4.707 (slow)
   * - partition memory test compare
     - **-0.055**
     - +0.313
   * - partitions' ``rst_n`` recovery
     - +0.376
     - +0.658
   * - the top's retimed reset, recovery
     - +0.221
     - +0.658
   * - ``rst_n`` port to registers
     - +0.591
     - +0.140
   * - crossing bounds ``clk`` to ``clk_evt``, ``clk_evt`` to ``clk``
     - +6.273, +4.857
     - not timed (false path)

Sign-off's timing group agreed: the partition failed setup by 0.055 ns on
four memory-test endpoints (``u_mbist.inject_bit_q[3]`` to
``u_mbist.miss_bit_q[0]``), and the top by 0.103 ns on three (the crossbar
path above and the two read-data paths), besides the partitions' timing
views, whose minimum period of 7.177 ns followed from the partition's miss.

Causes
======

Memory test compare
  The compare decoded the 6-bit fail-path bit in every compare cycle, and
  the decode drove 100 fF nets before the compare and the priority encoder.
  The decode is now a register loaded with the start pulse (run E3).

Crossbar to channel register
  The path met timing after detailed routing. The repair stage then routed
  every signal wire again after adding 1,027 hold buffers, and the crossbar's
  long select wires came back 0.2 ns slower. The repair stage now routes only
  the nets that it repairs (run C2).

Event banks' read data
  The banks' clock arrived 0.35 ns after the read-data and preload
  registers' (3.32 against 2.97 ns at the slow corner), and 5.46 ns of access
  then left 0.84 ns for the wire and the read multiplexer. The address phase
  into the same banks has only +0.247 ns, so the banks' clock cannot come
  earlier. The two registers are clocked later instead, through one and two
  extra clock buffers (``late_clock_registers`` in the top's settings). Both
  had over 0.45 ns of hold slack into them and over 1.1 ns of setup slack
  from them, so no register is added and no wait state changes.

Fine delay
  Timed alone, the partition met the fine delay; flat, with the top's
  clock tree ahead of it, it missed by 0.020 ns. The partition's repair
  margins went from 0.1 to 0.2 ns.

Port buffers
  With those margins the placement repair moved two capture registers onto
  ``fe_data[6]`` beside its port buffer, which sign-off's electrical check
  failed on the second trial. Each port net that has its buffer alone is now
  held from repair.

Results
=======

.. list-table:: Partition at 7.0 ns, sign-off's timing group (ns)
   :header-rows: 1

   * - trial
     - setup, slow
     - hold
     - failed
   * - first (``820a247``)
     - -0.055
     - +0.080
     - slack
   * - second (decoded fail-path bit, margins 0.2 ns)
     - +0.038
     - +0.082
     - electrical (``fe_data[6]``)
   * - third (port nets held)
     - +0.110
     - +0.066
     - none

.. list-table:: Top and flat design at 7.0 ns (ns)
   :header-rows: 1

   * - figure
     - first trial (``820a247``)
     - third trial (``70a8bc7``)
   * - top, sign-off's timing group, setup / hold
     - -0.103 / +0.053
     - +0.149 / +0.097
   * - flat, all endpoints, setup (slow) / hold (fast)
     - -0.103 / +0.044
     - +0.149 / +0.082
   * - fine delay
     - -0.020
     - +0.297
   * - crossbar to channel register
     - -0.103
     - +0.740
   * - event banks' read data into the read-data register
     - -0.040
     - +0.149
   * - event banks' read data into the preload
     - -0.098
     - +0.299
   * - partition memory test compare
     - -0.055
     - +0.278
   * - event banks' address phase, setup / hold (S1)
     - +0.247 / +0.044
     - +0.323 / +0.095

The third trial failed twice before it finished. Its route stage stopped
with one antenna violation left after three repairs (``scan_in[0]`` at the
top, ratio 334.7 against 200), because the newly held port net could take
no diode: held port nets are now released for the antenna repairs and
held again after them. Its repair stage then stopped on a repaired clock
buffer, ``u_part_nw_clk_delay11040``, left without an access point by held
metal beside its pin (DRT-0073): a held net is now freed where its Metal1 or
Metal2 lies within two tracks of a changed pin, not only over it. Both
fixes are in commit ``70a8bc7``.

The third trial's top held 12,951 nets in its repair stage and freed 4,136
within two tracks of the 2,106 changed nets' pins. The partition's
``--only timing`` at 8.0 ns gave +0.110 / +0.066 ns, the same worst paths as
at 7.0 ns (``u_column_join.column_end[13]`` to the output ``col_end[13]``,
whose budget is the period less 1.0 ns). No RTL change was needed on the event map, so no wait state,
preload cycle or collision moves.

Not checked here: the shift mode and the 8.0 ns top, which the release run
times.
