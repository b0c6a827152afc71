==================================================
P5: partition sign-off on the reproducible GDS
==================================================

``signoff run signoff/mbf_partition.toml --record`` at commit ``4f1333f``:
SIGNOFF PASS, 28 checks passed (levels, goals, faults and record not
applicable).

The partition was rebuilt from a clean build folder with the flow of that
commit. Its ``8_final.def`` is byte-identical to that of runs P3 and P4
(sha256 ``475ce8d3...``). The GDS is now streamed without timestamps
(commit ``d74cad6``), so the same layout always gives the same GDS, and
this run is the one that the top's levels and LVS checks find for it. The
timing views are written from extraction with the kit's cut resistances
(commit ``503a7fa``); the layout is unchanged by that.

Figures, the same as P3 and P4:

- slack: setup +0.181 ns (slow, ``col_end[14]`` output), hold +0.071 ns
  (fast, ``fe_data[3]`` to the capture register), recovery +0.607 ns,
  removal +0.139 ns (fast)
- DRC 0 (862 rules), LVS 0 (43,748 instances, 23,906 nets, 955 ports)
- static drop 0.040% (VDD) and 0.042% (VSS), limit 2%
- power 29.92 mW on the workload, typical corner
- 17,881 synthesized cells, 444,620 um2 placed cell area, die
  1197.6 x 907.2 um
