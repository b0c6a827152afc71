==================================================
P4: partition sign-off repeated at the final bench
==================================================

The partition's whole sign-off run was repeated at commit ``1668d5a``, with
the bench's later changes (a falling reset edge at power-up, fabric resets
kept off clock edges) and the flow of commit ``2912008``, whose partition
layout is byte-identical to run P3's (the same ``8_final.def``).

28 checks passed, with the same slack (+0.181 ns setup, +0.071 ns hold),
DRC and LVS clean, gatesim 18 of 18, mutants and coverage. The only failure
was the record check:

::

  FAIL  record       17 of 18 items passed, 0 s
          fail bench_workload_start_ns: 4240, recorded as 4040 (within 80.8)

The bench's power-up now holds the resets high for 200 ns first, so the
workload window starts 200 ns later. The bench figures were recorded again
(``signoff run ... --only bench --record`` at both levels), and
``runs/signoff.csv`` now holds 4240 and 31416.
