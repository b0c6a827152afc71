=================
Integration notes
=================

``mbf_top`` is a hard block for the chip's top level. These notes say what
the chip must give it and what it hands over. Port timing and behaviour are
in ``interface.rst``.

Clocks and resets
=================

``clk`` is the 125 MHz fabric clock and ``clk_evt`` the 20 MHz clock of the
cable controller. The two are asynchronous, and every crossing between them
is inside the block. Port budgets count from the mean arrival of the block's
clock tree at its registers, so the chip's tree should balance to the
``clk`` pin as to a register with the block's insertion delay.

``rst_n`` must be asserted and released synchronously to ``clk``, like
HRESETn, and meet the input budget of 4.0 ns. The block times its release at
every register. ``rst_evt_n`` may be asserted and released at any time; it
has a synchronizer inside.

Front end
=========

Each quadrant's front end (``fe_nw_*`` and so on) presents one tile of six
samples a cycle in the slot order of the specification, starting in the cycle
after ``fe_<q>_frame``. ``fe_<q>_gain`` carries the gain code of the tile in
the current slot. The front-end pins lie on the north edge (NW, NE) and the
south edge (SW, SE), straight over the partitions' own pins, and their budget
is 5.2 ns each way, so the front-end latches must be placed for that.

Channels, AHB-Lite and events
=============================

``ch_data`` carries four channel sums a cycle and ``ch_frame`` marks
channels 0 to 3. The budget is 3.6 ns of output delay.

The AHB-Lite slave decodes 14 address bits (16 KB). Its ``ahb_hsel`` comes
from the chip's decoder. Reads take one wait state, writes none. The event
interface runs on ``clk_evt`` with 25 ns each way.

Scan
====

Six chains: 0 to 3 pass through the four partitions, 4 through the top's
``clk`` registers and 5 through its ``clk_evt`` registers. Shift runs at
25 MHz on both clocks with ``scan_en`` = 1 and ``scan_mode`` = 1, which takes
the resets straight from the ports. Chain lengths are given in the runs
records.

Power
=====

The block's supply pins are its TopMetal2 straps (VDD and VSS). The chip's
grid must join them along their length. The static-drop budget of 3% per
rail is shared: 2% inside a partition and 1% at the top, measured from the
TopMetal2 straps.

Hand-off views
==============

``make handoff`` writes, for each level, the GDS, the LEF abstract, the
Liberty timing views at the slow, typical and fast corners, the netlist, the
SPEF of each corner and the SDC of each mode, under ``build/handoff/``.
