===================================================
P3a: first whole sign-off of the partition (failed)
===================================================

``signoff run signoff/mbf_partition.toml`` at commit ``1a0c271`` gave
SIGNOFF FAIL: 26 checks passed (slack, DRC, LVS, drop and power among them)
and three failed.

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 12 unread inputs not listed under [[allow]]:
          cfg_data[52], cfg_data[53], ... and 7 more
  FAIL  gatesim      0 of 18 items passed
          fail synth/test=workload: fails from ones: evt_ready: high during
          a reset at 0
  ERROR record       runs/signoff.csv has no row for mbf_partition

- structure: bits 63:52 of a record word (crossbar select and join bit) are
  taken by the top, not the partition; listed under ``[[allow]]`` with that
  reason (``594c05b``).
- gatesim: from the all-ones start the model judged ``evt_ready`` in the
  first time step, before the bench's reset had acted; the model now judges
  nothing before both resets have been applied (``e812eb1``).
- record: the next run used ``--record``.

The rerun at ``594c05b`` is run P3 (SIGNOFF PASS).
