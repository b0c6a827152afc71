=============================================
W1: power breakdown of release 1.2
=============================================

Sign-off's power check gives one figure per level. This run splits it by
unit, by kind, per SRAM and per clock gate, with ``flow/power_breakdown.py``
on the check's own files (``instances.tsv``, ``activity.tcl``, ``final.v``,
the Liberty) and on a copy of its ``power.tcl`` that the script re-runs with
chosen pins at rest. All runs are of release 1.2 (commit ``10f20ff``). The
partition runs were made for W1 with sign-off 1.6d's power and drop checks
only, and LVS in the NE runs (verdict PARTIAL, not signed off) from a checkout of ``10f20ff`` to
which two files were added, ``designs/mbf_partition_ne.json`` and
``signoff/mbf_partition_ne.toml``, which take the partition's activity from
the bench instance ``dut.u_part_ne`` instead of ``dut.u_part_nw``. The top
run is run R3's.

.. list-table::
   :header-rows: 1

   * - run folder
     - level, bench instance
     - workload, window
     - power_mw
   * - ``build/w1/part_nw_mission``
     - partition, ``dut.u_part_nw``
     - ``test=workload``, 4,240 to 31,416 ns
     - 31.151
   * - ``build/w1/part_ne_mission``
     - partition, ``dut.u_part_ne``
     - ``test=workload``, 4,240 to 31,416 ns
     - 32.381
   * - ``build/w1/part_nw_test``
     - partition, ``dut.u_part_nw``
     - ``+test=mbist``, 640 to 62,504 ns
     - 47.296
   * - ``build/w1/part_ne_test``
     - partition, ``dut.u_part_ne``
     - ``+test=mbist``, 640 to 62,504 ns
     - 47.304
   * - ``build/signoff/mbf_top`` of run R3
     - top (run R3), partitions at 4 x 31.151 mW
     - ``test=workload``, 4,240 to 31,416 ns
     - 137.359
   * - ``build/w1/top_ne_mission``
     - top, partitions at 4 x 32.381 mW
     - ``test=workload``, 4,240 to 31,416 ns
     - 142.282

Each breakdown ran as ``python3 flow/power_breakdown.py --level partition|top
--run DIR --out build/breakdown/W1/<run>`` (``<run>`` is the folder's name,
``top_r3b_mission`` for R3's top), 65 s for the top and 81 s for a partition,
most of it OpenROAD on the copy of ``power.tcl`` (one thread). The die
figure came from ``--level die --west .../part_nw_mission --east
.../part_ne_mission --top .../top_r3b_mission --out .../die``. Every output
(``breakdown.rst``, ``breakdown.json``, the experiment's script, log and
results under ``sta/``) is in ``build/breakdown/W1``. A second run of the
script from scratch gave the same JSON for NW and the top. In every
breakdown the rows add up to report.json's ``power_mw`` within 0.001%, and
the instances fall into OpenSTA's groups (clock, sequential, combinational,
macro) with report.json's figures to the µW.

The top's own power is 12.757 mW in both top runs, which differ only in the
partition figure they count. The die figure uses the west run for NW and SW
and the east run for NE and SE:

.. list-table:: Die, mission workload, typical corner
   :header-rows: 1

   * - part
     - mW
     - % of die
   * - NW and SW, 2 x 31.151 (``part_nw_mission``)
     - 62.301
     - 44.56
   * - NE and SE, 2 x 32.381 (``part_ne_mission``)
     - 64.762
     - 46.32
   * - the top's own, 137.359 - 4 x 31.151 (R3's top)
     - 12.757
     - 9.12
   * - die
     - 139.820
     - 100.00

The die draws 139.82 mW, 2.46 mW (1.8%) more than the 137.36 mW that R3's
top reports with four copies of the NW figure. The east partitions draw
1.230 mW more than the west ones: 0.690 mW in the forward registers, which
load only in the east partitions, and 0.504 mW in the switch tiles, whose
row buses carry the west partitions' sums.

By unit
=======

Instances with a hierarchical name (registers, clock gates, SRAMs and cells
named after them) go to their unit by name. Clock tree cells are found by
walking each clock from its port through buffers, inverters and gates.
Every other cell goes to the unit of the first registers, gates or SRAMs
that its output cone in ``final.v`` reaches. The search is breadth first,
and units are counted by pins: the unit with most pins takes the cell, and
a tie splits the cell evenly. A cone that reaches an SRAM counts for the
SRAM's unit logic. A cell whose output cone reaches no register goes to the
unit of its input cone. In the partition this attributes 18,797 cells
(3.894 mW, NW) by output cone and 541 (0.088 mW) by input cone; 129 cells
were split. Only three tie cells (0.000 mW) reach no register. At the top,
976 cells (0.441 mW, 3.45% of the top's own power) reach no register of the
top. Of these, 663 (0.380 mW) are the front-end buffers from the input
ports to the partitions and 53 (0.060 mW) run from the partitions to output
ports. The other 260 are tie cells and their buffers (0.000 mW).

.. list-table:: Partition, mission workload (mW, % of the partition)
   :header-rows: 1

   * - unit
     - NW
     - %
     - NE
     - %
   * - capture (``u_capture``)
     - 0.823
     - 2.64
     - 0.820
     - 2.53
   * - delay line logic (``u_delay_line``)
     - 3.020
     - 9.70
     - 3.053
     - 9.43
   * - delay bank 0
     - 3.519
     - 11.30
     - 3.512
     - 10.85
   * - delay bank 1
     - 3.513
     - 11.28
     - 3.512
     - 10.85
   * - delay bank 2
     - 3.517
     - 11.29
     - 3.508
     - 10.83
   * - delay bank 3
     - 3.512
     - 11.27
     - 3.512
     - 10.85
   * - fine delay (``g_fine*``)
     - 4.438
     - 14.25
     - 4.457
     - 13.77
   * - switch tiles and buses (``g_column*``)
     - 3.267
     - 10.49
     - 3.770
     - 11.64
   * - column join (``u_column_join``)
     - 0.756
     - 2.43
     - 0.684
     - 2.11
   * - forward registers and their gates
     - 0.016
     - 0.05
     - 0.706
     - 2.18
   * - configuration (``u_config``)
     - 0.480
     - 1.54
     - 0.494
     - 1.53
   * - memory test (``u_mbist``)
     - 0.172
     - 0.55
     - 0.172
     - 0.53
   * - clock tree (967 buffers)
     - 4.119
     - 13.22
     - 4.179
     - 12.90
   * - spare cells, fill, cells reaching no register
     - 0.000
     - 0.00
     - 0.000
     - 0.00
   * - total (report.json)
     - 31.151
     - 100.00
     - 32.381
     - 100.00

On the memory test the four banks of a partition take 30.78 mW of its
47.30 mW (7.694 to 7.698 mW each). The test controller takes 2.00 mW. The
fine delay falls to 2.29 mW, because in this window its registers' outputs
toggle about a third as often as in the mission.

.. list-table:: Top, mission workload (R3's top; mW, % of the level's 137.359 mW and of the top's own 12.757 mW)
   :header-rows: 1

   * - unit
     - mW
     - % of level
     - % of own
   * - AHB-Lite slave and test registers (``u_ahb_slave``, ``u_mbist_registers``)
     - 0.994
     - 0.72
     - 7.79
   * - event map logic (``u_event_map``)
     - 0.275
     - 0.20
     - 2.15
   * - event banks 0 to 3
     - 0.156, 0.039, 0.039, 0.039
     - 0.20
     - 2.14
   * - event banks' memory test (``u_mbist``)
     - 0.036
     - 0.03
     - 0.28
   * - sequencer (``u_sequencer``)
     - 0.808
     - 0.59
     - 6.33
   * - crossbar (``u_crossbar``)
     - 5.303
     - 3.86
     - 41.57
   * - output stage (``u_output``)
     - 1.589
     - 1.16
     - 12.45
   * - event interface (``u_event_interface``)
     - 0.051
     - 0.04
     - 0.40
   * - reset retiming (``u_reset_retime``)
     - 0.009
     - 0.01
     - 0.07
   * - clock tree (636 buffers, ``clk`` and ``clk_evt``)
     - 2.979
     - 2.17
     - 23.35
   * - no register of the top in either cone (front-end and partition port buffers)
     - 0.441
     - 0.32
     - 3.45
   * - partitions (4 x 31.151, from the partition's run)
     - 124.603
     - 90.71
     - -
   * - total (report.json)
     - 137.359
     - 100.00
     - 100.00

By kind
=======

Leakage is counted as a kind of its own, so the other kinds hold only
internal and switching power. The clock network is the clock tree buffers,
the clock gates and the registers' clock pins. A clock net's switching power
belongs to its driver. The registers' clock-pin share is the Liberty
internal power of each flop's CLK pin: the mean of its rise and fall tables
at the pin's slew from the same timer (22 to 65 ps), each ``when`` weighted
by its duty, times the pin's toggle rate from ``activity.tcl``. As a check,
the copy of ``power.tcl`` set every CLK pin's toggle rate to 1e-3 per second
and kept the duty. The registers' internal power fell by the estimate to
within 1e-7 mW at both levels. At zero, OpenSTA would also drop the Q pin's
internal power, which it weights by the related pins' toggle rates.

.. list-table:: Mission workload (mW, % of the instance's total)
   :header-rows: 1

   * - kind
     - NW
     - NE
     - top's own
     - die
   * - clock network
     - 9.774 (31.4%)
     - 9.894 (30.6%)
     - 7.910 (62.0%)
     - 47.247 (33.8%)
   * - of which clock tree buffers
     - 4.118
     - 4.178
     - 2.978
     - 19.570
   * - of which clock gates
     - 0.058 (24)
     - 0.061 (24)
     - 0.023 (8)
     - 0.262
   * - of which registers' clock pins
     - 5.598 (4,151 flops)
     - 5.654
     - 4.909 (3,157)
     - 27.415
   * - registers' data
     - 3.331 (10.7%)
     - 3.751 (11.6%)
     - 2.264 (17.7%)
     - 16.429 (11.7%)
   * - combinational logic, repair buffers included
     - 3.979 (12.8%)
     - 4.685 (14.5%)
     - 2.305 (18.1%)
     - 19.634 (14.0%)
   * - SRAM
     - 14.059 (45.1%)
     - 14.044 (43.4%)
     - 0.272 (2.1%)
     - 56.479 (40.4%)
   * - leakage
     - 0.007
     - 0.007
     - 0.005
     - 0.032
   * - total
     - 31.151
     - 32.381
     - 12.757
     - 139.820

On the memory test a partition (NW) has SRAM 30.781 mW (65.1%), clock
network 11.279 mW (23.8%), combinational 3.720 mW, registers' data 1.509 mW
and leakage 0.007 mW.

SRAMs
=====

Sign-off counts the macros' pin power. Each macro's figure is split with
the Liberty as OpenSTA computes it. The clock pins' ``when`` groups give the
access part, and every other input pin counts its own internal power at its
toggle rate. The split reproduces ``instances.tsv`` to 1 nW. The copy of
``power.tcl`` then set one group of pins at a time to a toggle rate of zero,
with the duty kept so that every ``when`` keeps its weight. It recomputed
the macros and restored the pins, and before and after it gave sign-off's
figures exactly. With A_DIN at rest each delay bank drops by 0.623 mW. With
every pin but the clocks at rest a bank drops by 0.629 mW, 17.9% of its
figure (2.518 of the partition's 14.060 mW). On the memory test the drop is
1.811 mW, 23.5% (1.192 mW in the BIST data pins and 0.617 mW in A_DIN).
A_DIN toggles about once every two cycles in both workloads, because the
release's capture register takes ``fe_data`` in every cycle and drives all
four banks' data pins. A_BM is tied, and A_ADDR, A_WEN, A_REN and A_MEN add
0.006 mW together.

.. list-table:: Delay bank 0 of NW (mW; the other banks are within 0.005 mW)
   :header-rows: 1

   * - part
     - mission
     - memory test
   * - sign-off's figure
     - 3.519
     - 7.698
   * - clock pins, enabled states (A_CLK, A_BIST_CLK)
     - 2.845
     - 5.810
   * - clock edges while disabled (``!A_MEN``, ``!A_BIST_MEN``)
     - 0.036
     - 0.072
   * - A_DIN
     - 0.623
     - 0.617
   * - A_ADDR, A_BM, A_WEN, A_REN, A_MEN
     - 0.006
     - 0.001
   * - BIST data and control pins
     - 0.000
     - 1.193
   * - A_DOUT nets (switching) and leakage
     - 0.009
     - 0.006
   * - access counted from the schedule
     - 3.533
     - 7.097
   * - clock edges while disabled, from the schedule
     - 0.019
     - 0.045

The schedule's figure is exact. In the mission a bank makes 2 writes and 2
reads every 8 cycles, (2 x 63.4365 + 2 x 49.634) pJ per 64 ns = 3.533 mW,
and idles 4 cycles with A_REN high (0.3104 pJ each). On the memory test it
makes 4,096 writes and 3,584 reads on the BIST port in the 61,864 ns window
(A_BIST_WEN's and A_BIST_REN's duties give exactly these counts) and about
23 mission accesses. OpenSTA weights each ``when`` by the product of the
pins' duties, as if the pins were independent. Here A_REN is the inverse of
A_WEN, and A_WEN and A_REN are high only inside A_MEN:

.. list-table:: A_CLK of NW's bank 0 in the mission: weight of each state
   :header-rows: 1

   * - state
     - pJ
     - OpenSTA's weight
     - share of cycles
     - mW, OpenSTA
     - mW, schedule
   * - A_MEN & A_WEN & !A_REN (write)
     - 63.4365
     - 0.031
     - 0.250
     - 0.248
     - 1.982
   * - A_MEN & A_WEN & A_REN (cannot occur)
     - 72.5565
     - 0.094
     - 0
     - 0.851
     - 0
   * - A_MEN & !A_WEN & A_REN (read)
     - 49.634
     - 0.281
     - 0.250
     - 1.746
     - 1.551
   * - !A_MEN & !A_WEN & A_REN (idle)
     - 0.3104
     - 0.281
     - 0.500
     - 0.011
     - 0.019
   * - !A_MEN with A_WEN high (cannot occur)
     - 0.5268, 1.9401
     - 0.125
     - 0
     - 0.025
     - 0
   * - A_CLK in all
     -
     -
     -
     - 2.881
     - 3.553

The independent weights count 0.689 mW too little access per bank in the
mission (19.5%). The pin power that sign-off counts adds 0.629 mW, so a
bank's figure is only 0.04 mW (1.2%) under access plus disabled edges. On
the memory test the BIST port's weights are 0.282 for writes (0.530 of the
cycles), 0.244 for the impossible write-and-read (72.56 pJ) and 0.217 for
reads (0.464). The access comes out 1.287 mW (18.1%) low per bank, and with
1.811 mW of pin power the figure is 0.55 mW above the schedule's access and
disabled edges.
The Liberty's pin energies are taken as they are. Whether the macro really
spends 0.16 pJ on a data-pin toggle while disabled is a question for its
datasheet.

The event banks at the top have no fixed schedule. In R3's mission workload
banks 1 to 3 are never enabled, and their 0.039 mW each is clock edges while
disabled (0.3104 pJ a cycle) and 0.2 µW of leakage. Bank 0 takes 0.156 mW,
0.117 mW of it in enabled states. Their pins hardly toggle (0.0001 mW), so
this run cannot show pin power.

Clock gating
============

Registers are grouped by the gate whose GCLK reaches their clock pin
through the clock tree's buffers, or by the clock they take straight from
the tree. "Passes" is GCLK's toggle rate over CLK's in ``activity.tcl``. All
4,127 flip-flops of the partition and 3,145 of the top are counted. The
spare flip-flops, whose clock is tied, are not.

.. list-table:: Partition (NW; NE where it differs; memory test in brackets)
   :header-rows: 1

   * - clock
     - registers
     - unit
     - passes
     - clock pins (mW)
   * - ``clk``, no gate
     - 1,098
     - switch tiles 560, delay line 287, column join 112, capture 73, configuration 62, memory test 4
     - 1
     - 4.623
   * - ``g_fine[c].u_fine_delay.g_tile[r].u_gate`` (8)
     - 240 each
     - fine delay
     - 0.125
     - 0.121 each
   * - ``u_config.g_shadow[t].u_gate`` (8), ``u_fine_gate``, ``u_switch_gate``, ``u_delay_gate``, ``u_gain_gate``, ``u_control_gate``
     - 50 or 52 each; 192, 137, 56, 32, 9
     - configuration
     - 0.0006 (0)
     - 0.002 together
   * - ``u_row_forward_gate``
     - 84
     - forward registers
     - 0 (NE 0.125)
     - 0 (NE 0.043)
   * - ``u_column_forward_gate``
     - 112
     - forward registers
     - 0 (NE 0.125)
     - 0 (NE 0.057)
   * - ``u_mbist.u_clock_gate``
     - 79
     - memory test
     - 0 (0.994)
     - 0 (0.353)

.. list-table:: Top (R3)
   :header-rows: 1

   * - clock
     - registers
     - unit
     - passes
     - clock pins (mW)
   * - ``clk``, no gate
     - 812
     - crossbar 397, AHB-Lite and test registers 164, sequencer 138, output 57, event map 45, event interface 6, event banks' test 4, reset 1
     - 1
     - 4.075
   * - ``clk_evt``, no gate
     - 22
     - event interface
     - 1
     - 0.019
   * - ``u_crossbar.u_gate_channel``
     - 784
     - crossbar (held ends)
     - 0.125
     - 0.400
   * - ``u_crossbar.u_gate_east_column``, ``u_gate_west_column``
     - 224 each
     - crossbar
     - 0.125
     - 0.114 each
   * - ``u_crossbar.u_gate_east_row``, ``u_gate_west_row``
     - 168 each
     - crossbar
     - 0.125
     - 0.085 each
   * - ``u_crossbar.u_gate_shadow``
     - 192
     - crossbar
     - 0.019
     - 0.015
   * - ``u_crossbar.u_gate_active``
     - 192
     - crossbar
     - 0.0006
     - 0.001
   * - ``u_mbist.u_clock_gate``
     - 359
     - event banks' test
     - 0
     - 0

Register groups clocked in every cycle, in the partition: 1,098 registers.
Of these, 1,091 load in every cycle. The other seven, ``sample_count``, hold
through a feedback multiplexer.

- ``g_column[*].g_row[*].u_tile.row_out``: 336
- ``u_delay_line.read_data``: 240
- ``g_column[*].g_row[*].u_tile.column_out``: 224
- ``u_column_join.column_end``: 112
- ``u_capture.capture``: 60
- ``u_config.data_q``: 52
- ``u_delay_line.bank_addr``: 32
- ``u_capture.phase``: 8
- ``u_delay_line.sample_count``: 7, with enable
- 4 each: ``u_capture.fe_gain``, ``u_config.addr_q``,
  ``u_config.swap_pending``, ``u_delay_line.bank_enable`` and
  ``u_delay_line.bank_write``
- 1 each: ``u_capture.fe_frame``, ``u_config.swap_q``, ``u_config.valid_q``
  and ``u_mbist``'s ``start_q``, ``owned_q``, ``bist_en_q`` and
  ``bist_en_delay_q``, which the specification keeps off the gate

The first five groups (972 registers) hold what the specification uses in
one or two cycles of eight. Their clock pins take 4.020 mW of NW's 5.598 mW,
and their Q pins toggle 0.06 to 0.12 times a cycle (stages, read data,
join) and 0.50 times (capture register).

At the top, 834 registers are clocked in every cycle (812 ``clk``, 22
``clk_evt``). Of these, 671 load in every cycle. They are:

- the crossbar's ``lane_select_q`` (224) and ``held_select_q`` (168),
  which load every cycle by the specification, and its 5 strobes
- the sequencer's ``cfg_data_q`` (64)
- the output stage's ``data_q`` (56) and ``frame_q``
- the AHB-Lite slave's ``hrdata_q`` (32) and ``phase_word_q`` (12)
- the test registers' ``result_q`` (20)
- small control registers

The other 163 hold through a feedback multiplexer (``u_mbist_registers``
and ``u_ahb_slave`` 81, ``u_sequencer`` 49, ``u_event_map`` 19 and
``u_event_interface`` 14).
The full list is in ``top_r3b_mission/breakdown.rst``.

Notes
=====

- The activity comes from a simulation without cell delays, so sign-off
  and this breakdown leave out glitch power. The corner is typical
  (1.20 V, 25 C).
- The runs are of release 1.2. Commit ``2a22028``, after the release,
  gates the tile stages, the column join and the read-data registers, and
  gives each bank its own capture register loaded in its two capture
  cycles. These are the first five every-cycle groups above and the source
  of A_DIN's toggles. These runs do not measure that change.
- ``build/w1/top_ne_test`` (the top on the memory test, 231.2 mW)
  has also finished. W1 did not break it down.
