====
Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and the specification's uncertainty; placement rows
use estimated parasitics, routed rows extracted ones. Area is the standard-cell
area without macros. A dash means the stage did not produce the figure.

RTL freeze is at commit ``8a18cc5``, after runs S1 to T2, once the bench,
coverage and mutants passed at both levels. Every later change to ``rtl/``
needs a reason from a report, a review finding or a failing test in its
commit message.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - S1
     - both
     - synthesis
     - -0.84 / -0.01
     - -46.3 / -0.03
     - -
     - -
     - -
     - 329,099 / 384,584
     - ``S1_trial_synthesis.rst``
   * - P1
     - mbf_partition
     - detailed placement
     - +0.175
     - 0
     - -
     - 0 (trial global route)
     - -
     - 387,859 (scan)
     - ``P1_partition_placement.rst``
   * - T1
     - mbf_top
     - detailed placement
     - -0.59
     - -2.90
     - -
     - -
     - -
     - -
     - ``T1_top_reset_recovery.rst``
   * - T2
     - mbf_top
     - detailed placement
     - +0.178
     - 0
     - -
     - 9.6% of gcells over capacity (trial global route)
     - -
     - 413,000 (scan)
     - ``T2_top_placement.rst``
   * - P2
     - mbf_partition
     - fill (trial tree and route)
     - -0.09
     - -1.63
     - +0.112
     - 0
     - 0
     - -
     - ``P2_partition_trial_route.rst``
   * - T3
     - mbf_top
     - trial global route
     - +0.084 (placed)
     - 0
     - -
     - 18.5k tracks
     - -
     - 399,600 (east strip)
     - ``T3_top_outline.rst``
   * - P3
     - mbf_partition
     - sign-off, SIGNOFF PASS
     - +0.181
     - 0
     - +0.071
     - 0
     - 0
     - 444,621 (placed)
     - ``P3_partition_signoff.rst``
   * - T4
     - mbf_top
     - GDS (route, ECO, fill)
     - -0.064 (flow, ``scan_en`` paths)
     - -
     - +0.096
     - 64 tracks (trial); 0 left by the router
     - 0
     - 496,734 (placed)
     - ``T4_top_route.rst``
   * - T5
     - mbf_top
     - sign-off, SIGNOFF FAIL (gatesim, structure)
     - +0.043
     - 0
     - +0.096
     - -
     - 0
     - 496,734
     - ``T5_top_signoff.rst``
   * - F1
     - both, flat
     - flat timing of the routed layouts
     - +0.195
     - 0
     - +0.049
     - -
     - -
     - -
     - ``F1_flat_timing.rst``
   * - T6
     - mbf_top
     - detailed route (ECO stops)
     - -0.04 (recovery, flow)
     - -
     - -
     - 0
     - 0
     - -
     - ``T6_top_rebuild.rst``
   * - P4
     - mbf_partition
     - sign-off, 28 passed, record failed (bench window moved, re-recorded)
     - +0.181
     - 0
     - +0.071
     - 0
     - 0
     - 444,621 (placed)
     - ``P4_partition_signoff_repeat.rst``
   * - M1
     - both
     - mutant draws, control draw failed then passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M1_mutants.rst``
   * - P3a
     - mbf_partition
     - sign-off, SIGNOFF FAIL (structure, gatesim, record)
     - +0.181
     - 0
     - +0.071
     - 0
     - 0
     - 444,621 (placed)
     - ``P3a_partition_first_signoff.rst``
   * - T7
     - mbf_top
     - sign-off's layout checks on each try (last: all pass)
     - +0.174
     - 0
     - +0.070
     - 0
     - 0
     - -
     - ``T7_top_closure.rst``
   * - P5
     - mbf_partition
     - sign-off, SIGNOFF PASS (reproducible GDS)
     - +0.181
     - 0
     - +0.071
     - 0
     - 0
     - 444,620 (placed)
     - ``P5_partition_signoff_gds.rst``
   * - T8
     - mbf_top
     - sign-off from a clean build, SIGNOFF PASS
     - +0.029
     - 0
     - +0.104
     - 0
     - 0
     - 480,444 (placed)
     - ``T8_top_signoff.rst``
   * - T8a
     - mbf_top
     - sign-off, clean build at ``05dea96``, stopped (rtl and structure
       could not read the netlist: a wire and a cell both named
       ``rst_n_express``)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``T8_top_signoff.rst``
   * - T8b
     - mbf_top
     - sign-off at ``ec9e40d``, SIGNOFF FAIL (DRC: 16,384 off-grid pin
       shapes in renamed SRAM cells; LVS and levels: partition GDS rebuilt)
     - +0.029
     - 0
     - +0.104
     - 0
     - 16,384 (DRC)
     - 480,444 (placed)
     - ``T8_top_signoff.rst``
   * - F2
     - both, flat
     - flat timing of the signed-off layouts
     - +0.029
     - 0
     - +0.075
     - -
     - -
     - -
     - ``F2_flat_timing.rst``
   * - T8c
     - mbf_top
     - further ECO rounds on T8's routed database, not adopted (hold
       -0.057 ns and two slew misses after two rounds; recovery -0.19 ns in
       the flow after three)
     - +0.263
     - -
     - -0.057
     - 0
     - 0
     - -
     - ``T8_top_signoff.rst``
   * - T9
     - mbf_top
     - sign-off with the 0.3 ns ECO margin, SIGNOFF PASS
     - +0.287
     - 0
     - +0.074
     - 0
     - 0
     - 486,562 (placed)
     - ``T9_top_signoff.rst``
   * - F3
     - both, flat
     - flat timing of the layouts of T9 and P5
     - +0.287
     - 0
     - +0.074
     - -
     - -
     - -
     - ``F3_flat_timing.rst``
   * - A1
     - mbf_top
     - strict antenna deck on the GDS of T8 and T9, by hand
     - -
     - -
     - -
     - -
     - 0 (T8), 2 markers (T9)
     - -
     - ``A1_strict_antenna.rst``
   * - T10
     - mbf_top
     - detailed route, banks 2 and 3 flat in a north band (1.548:1), rejected
     - -1.415
     - -63.82
     - +0.084
     - 85 (trial route)
     - 0
     - -
     - ``T10_outline_bands.rst``
   * - T11
     - mbf_top
     - trial global route, all banks flat in north and south bands (1.450:1), rejected
     - -1.465
     - -
     - -
     - 14,719 (trial route)
     - -
     - -
     - ``T10_outline_bands.rst``
   * - M2
     - mbf_top
     - handshake test at the clock-ratio limit, control draw 18 of 20 (reset
       synchronizer mutant caught, acknowledge reset mutant equivalent in
       mission mode)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M2_handshake_boundary.rst``
   * - M4
     - mbf_top
     - reset after a trigger: model fixed, resets and the new reset_sweep
       pass from clk 8 to 25 ns (release 1.0 model fails)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M4_reset_after_trigger.rst``
   * - M5
     - mbf_top
     - the bench and model for release 1.5's SWAPPED bit as patches: bench,
       coverage and mutants pass on the patched copy (28 of 30, 19 of 20),
       survivors 23, 29 and 111 as in R5, thirteen bad-input cases caught
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M5_swapped_bench.rst``
   * - X1
     - mbf_top
     - held-set crossbar, east strip 200 to 240 um, trial routes, a route and an ECO (1.574:1 adopted)
     - +0.587 (trial route at 240 um)
     - 0
     - -
     - 19 (trial route)
     - -
     - -
     - ``X1_crossbar_outline.rst``
   * - P6
     - mbf_partition
     - sign-off with spares and ``scan_en`` timed in shift, SIGNOFF PASS (after a record miss)
     - +0.094
     - 0
     - +0.050
     - 0
     - 0
     - 447,150 (placed)
     - ``P6_partition_spares_signoff.rst``
   * - T12
     - mbf_top
     - first sign-off at 1.574:1, SIGNOFF FAIL (constrained, exceptions)
     - +0.187
     - 0
     - +0.085
     - 0
     - 0
     - -
     - ``T12_top_signoff.rst``
   * - A2
     - mbf_top
     - strict antenna deck on the GDS of T12 and of release 1.0, by hand
     - -
     - -
     - -
     - -
     - 0 and 0 markers
     - -
     - ``A2_strict_antenna.rst``
   * - R1
     - both
     - release 1.0 from a clean clone: ``make signoff`` and ``--release`` at each level
     - +0.094 / +0.113
     - 0
     - +0.050 / +0.082
     - 0
     - 0
     - 447,150 / 282,644 (placed)
     - ``R1_release.rst``
   * - H1
     - both
     - hand-off of release 1.0 with stand-alone SDCs, timed from the hand-off
       folder alone (``6280f43``): every mode and corner within 1 ps of
       sign-off
     - +0.094 / +0.113
     - -
     - +0.050 / +0.082
     - -
     - -
     - -
     - ``H1_handoff_constraints.rst``
   * - M3
     - both
     - survivors of the release draws: a top test and a partition testbench,
       control draws 19 of 20 (top) and 20 of 20 (partition) with extra
       benches, five survivors on reasoning alone
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M3_survivors.rst``
   * - R2
     - both
     - release 1.1 from a clean clone of ``f03e475``: ``make signoff``,
       ``--release`` at each level, hand-off timed alone; layouts as R1
     - +0.094 / +0.113
     - 0
     - +0.050 / +0.082
     - 0
     - 0
     - 447,150 / 282,644 (placed)
     - ``R2_release.rst``
   * - T13
     - both
     - outlines of release 1.2: the partition's test logic cut from 1.139 to 1.122 mm2; the top's west strip 300 to 330 um and the test pins at the partitions' west ends, trial overflow 4,165 to 234 tracks; routed
     - +0.04 / +0.25 (flow)
     - -
     - +0.05 / +0.07 (flow)
     - 234 (trial)
     - -
     - 408,432 / 265,167 (scan netlist)
     - ``T13_test_outline.rst``
   * - B1
     - both
     - fault bench of the memory test at ``97814e3``: every detectable class in each of the 20 macros caught, that macro alone; equal-parity coupling missed as specified; self-test fails on a skipped element
     - -
     - -
     - -
     - -
     - -
     - -
     - ``B1_fault_bench.rst``
   * - E1
     - both
     - release 1.2's RTL against release 1.1's in mission mode (``make equiv-release``): the partition equivalent, the top without an answer in 1,309 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``E1_release_equivalence.rst``
   * - R3
     - both
     - release 1.2 from clean clones: ``make signoff`` at ``94eee54`` failed on the top's mutants (24 of 30); at ``10f20ff`` SIGNOFF PASS at both levels, ``--release`` at each, the memory test's power and drop, hand-off timed alone
     - +0.092 / +0.324
     - 0
     - +0.057 / +0.074
     - 0
     - 0
     - 466,392 / 265,167 (scan netlist, top)
     - ``R3_release.rst``
   * - W1
     - both
     - release 1.2's power breakdown (``flow/power_breakdown.py``) at NW, NE and the top, mission and memory test: die 139.82 mW as two west, two east partitions and the top; 1,098 of 4,127 partition registers on the free-running clock; sign-off charges ``A_DIN`` 0.62 mW a bank
     - -
     - -
     - -
     - -
     - -
     - -
     - ``W1_power_breakdown.rst``
   * - T14
     - both
     - release 1.3's changes measured alone (NE: stages and join 4.18 mW, capture 1.86 mW, read data 0.70 mW), then closure: ``bist_start`` budget 5.0 / 3.0 ns, delay cells traded for setup at the top's ECO
     - +0.116 / +0.177
     - 0
     - +0.053 / +0.082
     - -
     - -
     - 421,543 (scan netlist, partition)
     - ``T14_power_closure.rst``
   * - E2
     - both
     - release 1.3's RTL against release 1.2's in mission mode, the partition's bus outputs in their valid cycles: the partition differs after each start of the phase ring in sums that the specification now states undefined; the top without an answer in 1,880 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``E2_release_equivalence.rst``
   * - R4
     - both
     - release 1.3 from a clean clone at ``49fdf8f``: SIGNOFF PASS at both levels, ``--release`` at each, power and drop on both workloads at NW and NE (die 114.16 mW against 139.82), the kit's extra DRC rules, hand-off timed alone and its abstracts equal to release 1.2's; the attempt at ``1115260`` stopped on the top's electrical check
     - +0.116 / +0.174
     - 0
     - +0.053 / +0.082
     - 0
     - 0
     - 421,384 / 265,167 (scan netlist)
     - ``R4_release.rst``
   * - F4
     - both, flat
     - release 1.3's front-end paths per quadrant, event-bank paths and ``A_DOUT`` loads as the baseline for the 3:2 outline; the top's share of an input 0.113 ns at the slow corner
     - +0.164
     - 0
     - +0.077
     - -
     - -
     - -
     - ``F4_front_end_baseline.rst``
   * - T15
     - mbf_top
     - the outline at 3:2: at margins of 80.22 um the route stage's global route failed in six placement draws (244 to 348 nets across the centre channel's west mouth against 246 tracks); at 70.14 um (1.516:1) two of three draws routed with 0 violations
     - -0.024 (route, flow extraction)
     - -0.07
     - +0.076
     - 0
     - 0
     - -
     - ``T15_outline_3_2.rst``
   * - C1
     - mbf_top
     - SWAPPED on spare groups 5 and 3 of release 1.4's routed top: a plain reroute moved 85 other nets (the router reworks about 40 centre-channel nets on every call); with every untouched net held, 22 nets change pins, one other net is rerouted, and only Metal1 to Metal5 and Via1 to Via4 change; the first netlist failed equivalence at ``hrdata_q[4]`` and the fanout limit, both fixed
     - +0.063 (sign-off)
     - 0
     - +0.099 (sign-off)
     - -
     - 0
     - -
     - ``C1_swap_flag_change.rst``
   * - R5
     - both
     - release 1.4 from a clean clone at ``9f84ddd``: SIGNOFF PASS at both levels in the whole and release runs, the die 3042.24 x 2007.18 um (1.516:1), the partition's layout run R4's, power within 0.19% of release 1.3's, the top's extra DRC rules, hand-off timed alone, the top's abstract moved only along its edges; the attempt at ``47f81ab`` failed the top's placement check on fill cells inside the margins' blockages
     - +0.116 / +0.079
     - 0
     - +0.053 / +0.099
     - 0
     - 0
     - 421,384 / 265,167 (scan netlist)
     - ``R5_release.rst``
   * - R6
     - both
     - release 1.5 from a clean clone at ``6b5666c``: SIGNOFF PASS for the partition, release 1.4's top and the changed top in the whole and release runs (29, 30, 31 and 30, 31, 32 checks); the main build's DEFs R5's to the byte, the changed top's frozen check 12 of 12, no cell added, removed, moved or resized, 23 nets rerouted; power within 0.01% of R5's; the top's abstract the same as 1.4's
     - +0.116 / +0.063
     - 0
     - +0.053 / +0.099
     - 0
     - 0
     - 421,384 / 265,167 (scan netlist, release 1.4's)
     - ``R6_release.rst``
   * - C2
     - mbf_top
     - the repair stage of a trial top of release 2.0 routes its 2,123 repaired nets with every other net held (16,577 held, 1,343 freed): 701 other nets rerouted against 14,402 with every wire rerouted, 26 s against 10 min
     - +0.077
     - 0
     - +0.095
     - -
     - 0
     - -
     - ``C2_held_repair.rst``
   * - G1
     - both
     - trial layouts at 7.0 ns from release 1.5's RTL with its change: the path table by class; the first trial missed by 0.103 ns flat (crossbar after the full reroute of the repair stage, the event banks' read data, the memory test's compare, the fine delay); the third, with the decoded fail-path bit, later clocks on the read-data and preload registers, the held repair route and held port nets, met 7.0 ns at both levels and flat
     - +0.149 (flat, third trial)
     - 0
     - +0.082 (flat, fast)
     - 0
     - 0
     - -
     - ``G1_grade_trial.rst``
   * - E3
     - unit
     - the memory test controller with the decoded fail-path bit proved equal to release 1.5's from reset with every input free, and a copy with the mask one bit too high found to differ; the partition in mission mode gave no answer in 940 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``E3_mbist_equivalence.rst``
   * - G2
     - bench
     - the resets sweep from ``clk`` 7.0 ns: every run passes, and 49 of 50 resets of ``resets`` and 32 of 32 of ``reset_sweep`` meet the handshake in the state they were written for; the fabric reset 170 ns after a trigger does not at 7.0 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - ``G2_reset_sweep.rst``
   * - R7
     - both
     - release 2.0 from a clean clone at ``dcbd2fe``: one layout, SIGNOFF PASS at 8.0 ns and at 7.0 ns for the partition and the top in the whole and release runs (29, 30 and 30, 31 checks at each grade); flat timing, clock report, scan and reset checks at both periods; power and drop at both grades; both abstracts the same as release 1.5's; the kit's extra DRC rules at both levels
     - +0.110 / +0.149 (7.0 ns)
     - 0
     - +0.066 / +0.097
     - 0
     - 0
     - 427,536 / 269,431 (scan netlist)
     - ``R7_release.rst``
   * - M6
     - bench
     - the event interface under a fabric reset: a held trigger kept for any reset length, and no reset reaching a register it does not clear; the reset-crossing check fails release 2.0's event interface (9 crossings) and passes this one; ``held_reset`` and ``held_reset_sweep`` fail on the old design at 20 and 80 clk edges and pass on the new; the model's acknowledge return made exact
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M6_event_resets.rst``
   * - T16
     - mbf_top
     - first layout of the slot design failed global routing after the repairs (GRT-0232, 2,007 tracks); hold repair had moved the partitions' pin diodes along the centre channel; with them held FIRM the top routed clean
     - +0.691 / +0.191 (7.0 ns)
     - 0
     - +0.107
     - 0 (after the fix)
     - 0
     - -
     - ``T16_channel_diodes.rst``
   * - R8
     - both
     - release 2.1 from a clean clone at ``2cd2f9e`` (a first attempt at ``57d0393`` stopped: 15 bench runs against sign-off's 12): one layout, SIGNOFF PASS at 8.0 ns and at 7.0 ns for the partition and the top in the whole and release runs (29, 30 and 30, 31 checks at each grade); flat timing, clock report, scan and reset checks at both periods; power and drop at both grades; both abstracts the same as release 2.0's
     - +0.110 / +0.191 (7.0 ns)
     - 0
     - +0.066 / +0.107
     - 0
     - 0
     - 427,536 / 366,148 (partition scan netlist, top cells)
     - ``R8_release.rst``
   * - M7
     - bench
     - the ready flag of the first trigger after an ``rst_evt_n`` pulse that no ``clk_evt`` edge sees low: ``ready_q`` held its 1 from before the reset and the trigger swapped while ``evt_ready`` was 0; ``ready_q`` now also needs ``event_run``; ``event_pulse_idle`` fails on release 2.1's event interface at 8.0 and 7.0 ns and passes on the mend
     - -
     - -
     - -
     - -
     - -
     - -
     - ``M7_ready_after_pulse.rst``
   * - T17
     - mbf_top
     - first layout of the mend read hold +0.049 ns at sign-off (floor +0.05) after the repair stage's reroute; the stage's second round now repairs hold under a floor of 0.07 ns on the rerouted wires
     - +0.585 / +0.085 (7.0 ns)
     - 0
     - +0.105
     - 0
     - 0
     - -
     - ``T17_hold_after_reroute.rst``
   * - R9
     - both
     - release 2.2 from a clean clone at ``852fe1d``: one layout, SIGNOFF PASS at 8.0 ns and at 7.0 ns for the partition and the top in the whole and release runs (29, 30 and 30, 31 checks at each grade); flat timing, clock report, scan and reset checks at both periods; power and drop at both grades; both abstracts the same as release 2.1's
     - +0.110 / +0.085 (7.0 ns)
     - 0
     - +0.066 / +0.105
     - 0
     - 0
     - 427,536 / 378,244 (partition scan netlist, top cells)
     - ``R9_release.rst``
