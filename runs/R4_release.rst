=====================
R4: release 1.3
=====================

Release 1.3 is the design of commit ``49fdf8f``. The commits after it add
this record, the report excerpts, the figures of ``runs/signoff.csv``, the
README, the equivalence script and its record (run E2), and change no file
that synthesis, layout or sign-off reads. Against release 1.2 (``10f20ff``)
it gates the partition's switch-tile stages, column join and read-data
registers to their load cycles, gives each delay bank its own capture
register, freezes the partition's outline, moves 1.0 ns of ``bist_start``'s
budget into the partition, and adds two repairs to the ECO stage (runs W1
and T14).

Commands and results
====================

A clean clone at ``49fdf8f``, with an empty ``build/`` and the lock beside
it, ran these on 15 cores. The west instance's power runs, ``make
test-power`` and ``make extra-drc`` went beside the release runs, and CI's
own command ran beside the whole flow on a clone of the same commit:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 58 min
     - SIGNOFF PASS for the partition (29 checks) and the top (30); the
       floorplan and scan targets (the top's aspect printed as OPEN), the
       scan shift of all three chains, the four-state reset, flat timing in
       both modes at both corners and the clock report all PASS, each with
       its bad input caught
   * - ``signoff run signoff/mbf_partition.toml --release``
     - 10 min
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable)
   * - ``signoff run signoff/mbf_top.toml --release``
     - 14 min
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)
   * - ``make test-power``
     - 23 min
     - power, drop and (partition) LVS PASS on the mission workload and on
       the memory test at both levels
   * - power of ``dut.u_part_nw`` (a copy of the partition's configuration
       with that instance), both workloads
     - 13 min
     - PASS, 25.041 and 41.797 mW
   * - ``make extra-drc``
     - 46 min
     - drc PASS at both levels with the extra rules: 862 rules, no marker (partition 27 min, top 19 min)
   * - ``make handoff HANDOFF_RUN=R4``
     - 1 min
     - 40 files and ``MANIFEST.txt``
   * - ``make handoff-timing``
     - 2 min
     - PASS, 12 of 12 modes and corners within 1 ps of sign-off
   * - ``make handoff-lef-compare HANDOFF_BASE=`` release 1.2's hand-off (run R3)
     - 1 s
     - LEF SAME at both levels: size, 977 and 432 pins, directions and pin shapes equal; a copy with one pin shape moved by a track is found
   * - ``.ci/run`` (``make test``) with an empty ``HOME``
     - 47 min
     - 15 of 15 steps passed, beside the runs above

The first attempt, at commit ``1115260``, was stopped during the top's whole
run: a CI run of that commit failed the top's electrical check on
``u_event_map.u_bank_0.u_macro/A_DOUT[6]`` (81.71 fF against 64 fF), which
commit ``49fdf8f`` repairs in the ECO stage (run T14, layout L5). Its
partition, the same layout as this run's, had passed its whole run. The
layouts of this run are the development build's to the byte (DEF md5
``c45fc690`` for the partition and ``7f21e6e7`` for the top).

Power
=====

Every figure is sign-off's at the typical corner. The partition's
configuration now takes its activity from ``dut.u_part_ne``; the NW figures
come from a copy of it with ``dut.u_part_nw``. The die counts two west runs,
two east runs and the top's own power, which is the top's ``power_mw`` less
four times the partition run it counted:

.. list-table:: Mission workload (mW)
   :header-rows: 1

   * - part
     - release 1.2 (W1)
     - release 1.3 (R4)
     - change
   * - NW partition
     - 31.151
     - 25.041
     - -19.6%
   * - NE partition
     - 32.381
     - 25.739
     - -20.5%
   * - the top's own
     - 12.757
     - 12.600
     - -1.2%
   * - die (2 NW + 2 NE + top)
     - 139.820
     - 114.159
     - -18.4%
   * - sign-off's ``power_mw`` at the top, every copy as NE
     - 142.282
     - 115.554
     - -18.8%

.. list-table:: Memory test (mW)
   :header-rows: 1

   * - part
     - release 1.2 (W1)
     - release 1.3 (R4)
   * - NW partition
     - 47.296
     - 41.797
   * - NE partition
     - 47.304
     - 41.797
   * - sign-off's ``power_mw`` at the top, every copy as NE
     - 231.198
     - 208.955

The target of 10% below release 1.2 is met with 18.4% over the die. The
breakdowns (``flow/power_breakdown.py`` on each run, in
``build/breakdown/R4``) against run W1's:

.. list-table:: Partition by unit (mW, release 1.2 in run W1 / release 1.3 in run R4)
   :header-rows: 1

   * - unit
     - NW mission 1.2 / 1.3
     - NE mission 1.2 / 1.3
     - NW memory test 1.2 / 1.3
     - NE memory test 1.2 / 1.3
   * - capture (u_capture)
     - 0.82 / 1.84
     - 0.82 / 1.83
     - 0.80 / 1.77
     - 0.80 / 1.77
   * - delay line logic (u_delay_line)
     - 3.02 / 1.55
     - 3.05 / 1.58
     - 2.91 / 2.10
     - 2.92 / 2.10
   * - delay banks (4)
     - 14.06 / 12.20
     - 14.04 / 12.20
     - 30.78 / 28.94
     - 30.79 / 28.94
   * - fine delay (g_fine*)
     - 4.44 / 4.64
     - 4.46 / 4.64
     - 2.29 / 2.45
     - 2.29 / 2.45
   * - switch tiles and buses (g_column*)
     - 3.27 / 1.23
     - 3.77 / 1.40
     - 3.03 / 0.51
     - 3.03 / 0.51
   * - column join (u_column_join)
     - 0.76 / 0.28
     - 0.68 / 0.24
     - 0.60 / 0.08
     - 0.60 / 0.08
   * - forward registers (row_fwd_out, col_fwd_out and their gates)
     - 0.02 / 0.01
     - 0.71 / 0.50
     - 0.01 / 0.01
     - 0.01 / 0.01
   * - configuration (u_config)
     - 0.48 / 0.47
     - 0.49 / 0.47
     - 0.41 / 0.40
     - 0.41 / 0.40
   * - memory test (u_mbist)
     - 0.17 / 0.17
     - 0.17 / 0.17
     - 2.00 / 2.02
     - 2.00 / 2.02
   * - clock tree (buffers)
     - 4.12 / 2.64
     - 4.18 / 2.70
     - 4.46 / 3.52
     - 4.46 / 3.52
   * - total
     - 31.15 / 25.04
     - 32.38 / 25.74
     - 47.30 / 41.80
     - 47.30 / 41.80

.. list-table:: Partition by kind (mW, release 1.2 in run W1 / release 1.3 in run R4)
   :header-rows: 1

   * - kind
     - NW mission 1.2 / 1.3
     - NE mission 1.2 / 1.3
     - NW memory test 1.2 / 1.3
     - NE memory test 1.2 / 1.3
   * - clock network
     - 9.77 / 5.22
     - 9.89 / 5.37
     - 11.28 / 7.28
     - 11.28 / 7.29
   * - registers' data
     - 3.33 / 3.69
     - 3.75 / 3.89
     - 1.51 / 1.89
     - 1.51 / 1.89
   * - combinational logic (repair buffers included)
     - 3.98 / 3.93
     - 4.69 / 4.27
     - 3.72 / 3.68
     - 3.72 / 3.68
   * - SRAM
     - 14.06 / 12.20
     - 14.04 / 12.20
     - 30.78 / 28.94
     - 30.79 / 28.94
   * - leakage
     - 0.01 / 0.01
     - 0.01 / 0.01
     - 0.01 / 0.01
     - 0.01 / 0.01
   * - total
     - 31.15 / 25.04
     - 32.38 / 25.74
     - 47.30 / 41.80
     - 47.30 / 41.80

.. list-table:: Top by unit (mW, release 1.2 / release 1.3, partitions counted as NE)
   :header-rows: 1

   * - unit
     - top mission 1.2 / 1.3
     - top memory test 1.2 / 1.3
   * - AHB-Lite slave and test registers (u_ahb_slave, u_mbist_registers)
     - 0.99 / 1.03
     - 1.25 / 1.25
   * - event map logic (u_event_map)
     - 0.27 / 0.28
     - 0.58 / 0.57
   * - event bank 0 (u_event_map.u_bank_0)
     - 0.16 / 0.16
     - 7.03 / 7.03
   * - event bank 1 (u_event_map.u_bank_1)
     - 0.04 / 0.04
     - 7.03 / 7.03
   * - event bank 2 (u_event_map.u_bank_2)
     - 0.04 / 0.04
     - 7.03 / 7.03
   * - event bank 3 (u_event_map.u_bank_3)
     - 0.04 / 0.04
     - 7.03 / 7.03
   * - event banks' memory test (u_mbist)
     - 0.04 / 0.03
     - 3.46 / 3.43
   * - sequencer (u_sequencer)
     - 0.81 / 0.80
     - 0.81 / 0.81
   * - crossbar (u_crossbar)
     - 5.30 / 5.30
     - 3.30 / 3.30
   * - output stage (u_output)
     - 1.59 / 1.51
     - 0.32 / 0.31
   * - event interface (u_event_interface)
     - 0.05 / 0.05
     - 0.05 / 0.05
   * - reset retiming (u_reset_retime)
     - 0.01 / 0.01
     - 0.01 / 0.01
   * - clock tree (buffers, clk and clk_evt)
     - 2.98 / 2.87
     - 3.71 / 3.54
   * - partitions (4 hardened blocks, from the partition's run)
     - 129.52 / 102.95
     - 189.22 / 167.19
   * - no register in either cone
     - 0.44 / 0.44
     - 0.38 / 0.38
   * - total
     - 142.28 / 115.55
     - 231.20 / 208.95

.. list-table:: Top by kind (mW, release 1.2 / release 1.3, partitions counted as NE)
   :header-rows: 1

   * - kind
     - top mission 1.2 / 1.3
     - top memory test 1.2 / 1.3
   * - clock network
     - 7.91 / 7.80
     - 10.63 / 10.45
   * - registers' data
     - 2.26 / 2.17
     - 0.47 / 0.48
   * - combinational logic (repair buffers included)
     - 2.30 / 2.36
     - 2.76 / 2.72
   * - SRAM
     - 0.27 / 0.27
     - 28.11 / 28.12
   * - leakage
     - 0.01 / 0.01
     - 0.01 / 0.01
   * - partitions (hardened, from their run)
     - 129.52 / 102.95
     - 189.22 / 167.19
   * - total
     - 142.28 / 115.55
     - 231.20 / 208.95


In the partition the clock network fell by 4.5 mW and the banks by 1.84 mW,
the pin power of ``A_DIN``. The capture unit rose by 1.0 mW, since its 240
registers see ``fe_data`` change in every cycle at their data pins, and the
fine delay by 0.2 mW, but both are far below what they save at the banks
and the clock pins. Of the partition's 4,307 registers, 126 remain on the
free-running clock, against 1,098 in release 1.2: the configuration's
input registers, the bank pin registers, the phase ring, the sample count
and four of the memory test's, which the specification keeps ungated. The
top's own logic is unchanged and drew 0.16 mW less, from quieter bus ends.

Timing, drop and size
=====================

.. list-table:: Worst slack (ns, setup / hold)
   :header-rows: 1

   * - level
     - mode
     - slow
     - typ
     - fast
   * - partition
     - func
     - +0.116 / +0.189
     - +0.362 / +0.109
     - +0.490 / +0.053
   * - partition
     - shift
     - +16.128 / +0.189
     - +17.127 / +0.109
     - +17.687 / +0.053
   * - top
     - func
     - +0.174 / +0.280
     - +1.259 / +0.155
     - +1.726 / +0.082
   * - top
     - shift
     - +4.417 / +0.280
     - +6.533 / +0.155
     - +7.049 / +0.082
   * - flat
     - func
     - +0.164 / +0.257
     -
     - +1.739 / +0.077
   * - flat
     - shift
     - +4.481 / +0.257
     -
     - +7.049 / +0.077

Every corner keeps the floor of +0.05 ns. The partition's worst hold,
+0.053 ns at the fast corner from ``cfg_data[33]`` into its pin register, is
3 ps above it. The partitions' mean arrivals lie 0.058 to 0.093 ns behind the
top's own registers at the slow corner, and the pair skew is 0.032 ns (slow)
and 0.047 ns (fast) at most, against 0.15 ns.

.. list-table:: Static drop (% of the supply, VDD / VSS)
   :header-rows: 1

   * - level
     - mission
     - memory test
     - limit
   * - partition
     - 0.085 / 0.083
     - 0.085 / 0.083
     - 2
   * - top
     - 0.043 / 0.044
     - 0.047 / 0.052
     - 1

The partition's worst drop sits at the front-end input buffers on the north
edge, each of which now drives four capture registers; release 1.2's was
0.038%.

.. list-table:: Cells and area
   :header-rows: 1

   * - figure
     - partition
     - top
   * - synthesized cells
     - 19,508 (19,408 in release 1.2)
     - 9,944 (9,944)
   * - placed, antenna diodes apart
     - 25,875
     - 17,222
   * - hold buffers
     - 956
     - 3,037
   * - registers
     - 4,307 in one chain (4,127)
     - 3,123 on ``clk`` and 22 on ``clk_evt`` (the same)
   * - scan netlist
     - 421,384 um2, 64.0% of the free core (61 to 66%)
     - 265,167 um2
   * - outline
     - 1221.12 x 918.54 um, as release 1.2
     - 3042.24 x 1906.38 um, as release 1.2

The scan-shift simulation moved a marker through every chain in exactly its
length (4,307, 3,123 and 22 shifts), and each new register sits on the
partition's one chain. The partition has 49 clock gates, all with
``scan_en`` on their test enable.

Mutants
=======

Both levels caught 28 of 30 and 18 of 20 (bars 26 and 14):

.. list-table::
   :header-rows: 1

   * - level, draw, number
     - mutant
     - answer
   * - partition, all, 0
     - ``history`` of a fine-delay tile never reset
     - reasoning, as for release 1.2's 0 (run R3): the sums that use a window entry from before the first reads are undefined (specification, Fine delay), so a lost reset there changes no defined output
   * - partition, all, 8; control, 91 and 106
     - a read-data gate held open (its enable stuck at 1, ``read_load[0]`` stuck at 1, ``phase[5]`` stuck at 1 in ``read_load``)
     - equivalent in every data signal, since the bank's output changes only after a read (review finding R3); ``make sim-gates`` counts the read-data clock pulses and fails on a gate held open
   * - top, all, 23
     - ``check_element_q`` bit 3 of the failure record stuck at 0
     - the fault bench: ``FAULT_PATCH=tests/mutants/mbf_top_23.patch bash tests/faults/run.sh full``
   * - top, all, 29
     - ``A_BIST_EN`` falls at the trail's first cycle
     - the enable-window assertion fails in the top's ``mbist`` run (``make sim-mutant MUTANT=mbf_top_29``); sign-off's mutant runs leave assertions out
   * - top, control, 91
     - the AHB-Lite slave's ``phase_word_q`` loaded with ``REGISTER_LAST``
     - caught only by an ahb run that probes every unmapped word up to 0x205C, which the locked bench does not have
   * - top, control, 111
     - the acknowledge synchronizer's output never reset
     - reasoning, as in release 1.2

Release 1.2's survivors 13 and 16 of the top are now caught by the sign-off
bench itself (review finding R5).

The memory test
===============

``make fault-bench`` on release 1.3's RTL gave run B1's table unchanged:
every detectable class in each of the 20 memories, that memory alone, and
the coupling of bits of equal parity in none, as the specification's table
says.

Extra DRC rules
===============

The partition's whole runs already include the kit's extra DRC rules: this
run's ``make signoff`` ran 862 rules on the partition and found no marker
(1,271 s), while its release run leaves them out ("the kit's extra rules were
not run: this is a release of over 10,000 cells"). The top's configuration
sets ``extra_rules = false``, as a release of over 10,000 cells would, so its
whole runs ran 590 rules and the extra ones had never run on it. ``make
extra-drc`` copies each level's configuration with ``[decks] extra_rules =
true`` and runs drc alone, each with its own ``--out``. Both levels ran the
862 rules on the release layout and found no marker:

.. code-block:: text

   mbf_partition.extra_drc  PASS  drc  3 of 3 items passed, 1619 s
                            deck: ran 862 KLayout rules
   mbf_top.extra_drc        PASS  drc  3 of 3 items passed, 1167 s
                            deck: ran 862 KLayout rules
                            note: black boxes, not checked inside: mbf_partition
                            (passed in build/signoff/mbf_partition/report.json)

The same deck on release 1.2's layouts (R3's build, in run W1's folder) also
found no marker at either level. There was nothing to fix.

Not checked
===========

- The kit's density rules, at either level.
- The RTL's equivalence with release 1.2's, which run E2 did not reach.
- The variants of run T14 were measured on the mission workload alone.
