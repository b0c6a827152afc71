========================================================
F4: front-end and event-bank paths of release 1.3, flat
========================================================

Flat timing of run R4's layouts (release 1.3, commit ``49fdf8f``) with the
sign-off command's extracted parasitics of both levels, in the functional
mode at the slow and fast corners, as the baseline for release 1.4's taller
outline. ``flow/flat_timing.tcl`` gained the event banks' groups and the
``A_DOUT`` loads for this run::

    MODE=func CORNER=slow PNR_DIR=<R4 build>/pnr SIGNOFF_DIR=<R4 build>/signoff \
      sta -no_splash -threads 3 -exit flow/flat_timing.tcl

and the same with ``CORNER=fast``. Both passed. The rest of the summary
equals run R4's flat timing (+0.164 ns setup, +0.257 and +0.077 ns hold).

.. list-table:: Worst slack in ns (setup at slow, hold at fast)
   :header-rows: 1

   * - group
     - NW
     - NE
     - SW
     - SE
   * - ``fe_*_data`` to the capture registers, setup
     - +0.486
     - +0.457
     - +0.484
     - +0.454
   * - ``fe_*_data`` to the capture registers, hold
     - +0.156
     - +0.172
     - +0.157
     - +0.175
   * - gain and frame outputs, setup
     - +0.706
     - +0.618
     - +0.709
     - +0.620
   * - gain and frame outputs, hold
     - +0.530
     - +0.410
     - +0.529
     - +0.409

.. list-table:: Event banks
   :header-rows: 1

   * - group
     - setup (slow)
     - hold (fast)
   * - address phase (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``)
     - +0.238 (``ahb_hwdata[4]`` to bank 2 ``A_DIN[4]``)
     - +0.115 (``held_bytes_q[6]`` to bank 1 ``A_BM[54]``)
   * - read data to the AHB-Lite read-data register
     - +0.531 (bank 1 ``A_DOUT[8]``)
     - +2.000
   * - read data to the preload (``u_sequencer.cfg_data_q``)
     - +0.656 (bank 1 ``A_DOUT[8]``)
     - +1.953
   * - worst ``A_DOUT`` load (limit 64 fF)
     - 41.08 fF (bank 1 ``A_DOUT[49]``)
     - 33.06 fF

The top's share of a front-end path is read from the same reports. An input
spends 0.113 ns at the slow corner (0.048 ns fast) from the port to the
partition's pin, in the top's port buffer (``sg13g2_buf_1``) and its wires,
and the partition keeps the rest of the 2.8 ns inside the block: its own
input buffer drives the four capture registers by the banks, up to about
900 um apart (0.47 ns). An output spends 0.17 ns in the top on NW and SW
and up to 1.36 ns on NE and SE, where the top's output buffer was sized to
a delay cell and a second one added by hold repair (``dlygate4sd3``,
0.62 and 0.74 ns at the slow corner), since the port's minimum budget of
0 ns meets an early clock at the fast corner. The partition's SDC keeps the
whole 5.2 ns at its pins, so neither share is reported by the partition's
own sign-off.
