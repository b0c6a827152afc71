# mbf_top layout settings

set partition_views $::env(PNR_DIR)/mbf_partition/views
set extra_lefs [list $partition_views/mbf_partition.lef]
set extra_liberty(slow) [list $partition_views/mbf_partition_slow.lib]
set extra_liberty(typ) [list $partition_views/mbf_partition_typ.lib]
set extra_liberty(fast) [list $partition_views/mbf_partition_fast.lib]

# floorplan
# The west strip holds two upright columns of event banks (118.78 um each
# with 6 um halos), which face each other across the 82.6 um between them.
# The memory test's capture registers and compare sit at the banks' outputs.
# At 300 um the strip took them only by spilling into the gap between the
# columns, and the trial route overflowed by 4,165 tracks there; at 330 um the
# strip's own overflow went away.
set west_strip 330.0
# The crossbar selects four channels a cycle from its held set (3,136 select
# terms). With 32 channel registers and 25,088 terms it needed 500 um for its
# wiring (run T3). At 240 um the trial route overflowed by 19 tracks; at 220
# and 200 um by 65 and 1,120 (run X1).
set east_strip 240.0
# The channel between the west and east partitions, and the centre channel
# between the north and south partitions, which carries the sequencer's and
# the memory test's nets to the partitions' south edges
set channel 30.0
set centre_channel 30.0
# The margins at the north and south edges make up the height to 3:2 within
# 2%. At exactly 3:2 (margins of 80.22 um) the global route after the repairs
# failed in six draws of the placement, with 244 to 348 nets to cross the
# centre channel's west mouth against 246 tracks. Margins that grow by steps
# of 50.4 um from release 1.3's 19.74 um keep the centre channel where it was
# on the router's 7.2 um grid and the partitions' pins on the 0.42 um tracks.
# At 70.14 um (1.516:1) two of three draws routed clean. Only the rows next to
# the partitions take cells, the front-end port buffers at the partitions'
# pins. Placement is blocked in the rest, where the placer would otherwise
# spread the strips' logic away from its data flow.
set die_aspect 1.5
set edge_margin 70.14
set port_buffer_rows 2
# The event banks keep release 1.3's places about the centre channel: a gap of
# 326.84 um between the north and south banks, centred on it, in which the
# AHB-Lite slave, event interface and sequencer stand by the west pins.
set bank_gap 327.0
set core_margin_x 3.84
set core_margin_y 3.78
set min_row_width 10.0
set macro_halo 6.0
# cell-free band beside the east partitions' 784 bus-end pins
set pin_escape_band 60.0

set tracks {
  Metal1    {0.48 0.42}
  Metal2    {0.48 0.42}
  Metal3    {0.48 0.42}
  Metal4    {0.48 0.42}
  Metal5    {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}

# pins
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set west_pitch 0.84
# ch_* pins start this far inside the partitions' outer edges
set east_pin_inset 60.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 36.48
set strap_offset 9.12
set top_strap_layer TopMetal2
set top_strap_width 4.0
set top_strap_pitch 40.0
# The grid starts at the core's corner (3.78 um up). This offset puts each
# strap's edges on the 4 um TopMetal2 tracks, within 1.6 um of the straps'
# release 1.3 places about the partitions and the centre channel.
set top_strap_offset 30.22
set supply_voltage 1.08

# placement
set routing_layers Metal2-TopMetal2
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
# The crossbar's wires run mostly upright in the east strip, and about 90
# wires pass along the centre channel to the partitions' configuration pins.
# With the cuts above both overflowed at the trial global route. The top has
# few cells for its area, so the router gets fuller layers. The placer keeps
# the cuts above, because with these it spread the crossbar into the channels.
set route_layer_adjustment {Metal2 0.35 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0}
# Nets at these partition pins, and their buffers, go up to TopMetal1 and
# TopMetal2, which cross the partitions. The centre channel keeps its Metal3
# and Metal5 for the configuration data.
# The west partitions' tied inputs face the event banks, and their drivers
# stand west of the banks, where the rows are. Up on the top layers, the
# Metal5 at a pin met its driver only on TopMetal1, and no diode fits beside
# the pin: one such net broke the antenna rule after every repair (ratio 203.3
# against 200). Kept to Metal5 and below, each wire reaches its driver on the
# layer that crosses the bank.
# The scan pins of NW and SW face each other across the centre channel. Held
# to TopMetal1 and TopMetal2, their via stacks met in the channel and left a
# short that three router calls could not clear (run X1); Metal5 lets them
# step along the channel.
set net_layers {
  scan_en Metal5-TopMetal2
  scan_in Metal5-TopMetal2
  scan_out Metal5-TopMetal2
  sync TopMetal1-TopMetal2
  cfg_swap TopMetal1-TopMetal2
  cfg_valid TopMetal1-TopMetal2
  u_part_?w/row_in* Metal2-Metal5
  u_part_?w/col_fwd_in* Metal2-Metal5
  net:*_express TopMetal1-TopMetal2
}
# The retimed fabric reset drives the partitions' rst_n pins and about 1,700
# registers of the crossbar and output stage. Placed by its port at the west
# edge, it reached the east strip through a chain of up to 28 buffers, over
# 6 ns after the clock. It is placed at the centre of its loads with a
# buffer tree of its own instead.
set tree_registers {u_reset_retime.released*}
# rst_n also resets the sequencer's phase registers, which the placer puts at
# the east edge by their loads, 3.4 mm from the pin. Repair reached them
# through 24 buffers (3.2 ns), and their recovery missed by 0.03 ns at
# sign-off. Loads over 1.5 mm from the pin take an express net instead.
set express_ports {rst_n}

# A lower density spread the crossbar across the partitions into the west
# strip, where only TopMetal2 could reach it.
set place_density 0.75
# The crossbar's select registers meet its select decoders by 24 wires and
# the sequencer by its 6-bit select data, so the placer put them by the
# sequencer. Their wires and clock then crossed the centre channel, which
# overflowed by 2,126 tracks at its west mouth (trial route of run X1). The
# 192 held selects are held in the east strip for the global placement, which
# draws the shadow and active selects after them. Packed at half density, all
# 576 closed the strip's middle to vertical wires.
set anchored_registers {u_crossbar.held_select_q*}
set anchored_spacing 4
# The diode stays free for the antenna repairs.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan chains 0 to 3 run inside the partitions; the top stitches its own two.
# Ordered by rows alone, chain 4 crossed the centre channel 35 times between
# the strips.
set scan_chains {
  {in scan_in[4] out scan_out[4] clock clk}
  {in scan_in[5] out scan_out[5] clock clk_evt}
}
set scan_order_by_side 1

# At the trial global route the SW partition's scan_out drove 0.43 pF
# through the centre channel, unbuffered.
set partition_buffer_cell sg13g2_buf_4
set partition_buffer_distance 500.0

# memory test controller, placed beside the event banks in the west strip
set test_controller u_mbist

# spares
# Spares make up spare_share of the netlist's standard cells, counted when
# they are placed, in groups of eight gates with their tie cells. The flop is
# the scan flop that every register of the layout is, with its test enable
# tied low.
set spare_share 0.01
set spare_group {
  flop  sg13g2_sdfrbpq_1 1
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    1
  a21oi sg13g2_a21oi_1   1
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_1     1
}
set spare_ties {sg13g2_tielo sg13g2_tiehi}
set spare_high_pins {RESET_B}
# The spare flip-flops belong to no clock tree and no scan chain until an ECO
# takes one.
set scan_exempt {spare_*}
# share of the ground around a group that placed cells must cover
set spare_min_density 0.3
# Port paths have short budgets. A group 67 um from the west pins pushed the
# first buffer of scan_en off its pin, when scan_en was still timed at speed.
# The ch_* pins line the whole east edge, so more than 50 um would leave no
# site in the 240 um east strip.
set spare_port_clearance 50.0

# clock tree
# The tree reaches each partition's clock pin early by the insertion delay
# that the partition's timing view gives.
set clock_layers Metal3-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
# Bounded at 100 um, the tree took 43 levels and 5.8 ns to its last register,
# so the port budgets that count from the mean arrival lost about 2 ns. Left
# to the tree builder, it takes 16 levels and 2.8 ns.
set clock_buffer_distance {}
# Registers on port paths must stay near the mean clock arrival.
set clock_max_skew 0.15
set bare_clock_buffer sg13g2_buf_4
# Left to the tree builder, the partitions' registers were clocked 0.34 ns
# ahead of the top's mean at the slow corner (0.19 typical, 0.10 fast).
set partition_clock_buffer sg13g2_buf_2
set partition_clock_buffers_max 8
# The event banks' read data reaches the AHB-Lite read-data register and the
# preload register 5.46 ns after the banks' clock at the slow corner, and the
# tree clocked the banks 0.35 ns after those registers, which missed 7.0 ns
# by 0.04 and 0.10 ns in the first trial. Their clocks come one and two
# buffers later. Both have over 0.45 ns of hold slack into them, and over
# 1.1 ns of setup slack from them.
set late_clock_registers {
  u_ahb_slave.hrdata_q* 1
  u_sequencer.cfg_data_q* 2
}
set late_clock_buffer sg13g2_buf_2

# timing repair at both corners
# The repairs on the global routes keep 0.1 ns in hand, which extraction of
# the long port paths across the die took back.
set timing_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.1

# Each partition input, and each gate that a partition drives, gets a diode.
# Long nets that still break the antenna rules after detailed routing get
# diodes and are routed again, up to this many times.
set partition_antenna_cell sg13g2_antennanp
set antenna_rounds 3

# The router is called again from its own wires while violations are left, and
# the stage fails if any remain after the last call.
set route_calls 3

# ECO on the routed design: repair against extracted parasitics
# The margin covers the detailed reroute after the repair, which moves the
# crossbar's wires by about 0.1 ns. At 0.2 ns the crossbar's worst path came
# out at +0.029 ns at sign-off (run T8); at 0.3 ns, +0.287 ns with hold
# +0.074 ns. With the platform's cut resistances the extraction had read
# the paths across the die up to 0.25 ns better than sign-off; with the
# kit's it reads the worst path 0.02 ns worse.
set routed_stage 7_eco
set eco_setup_margin 0.3
# Only the repaired nets are routed again, with every other routed net held.
set eco_reroute_all 0
set eco_hold_nets 1
# With 10% in hand for the load, and every signal wire routed again, a bank's
# data output came back at 64.08 fF against its 64 fF limit.
set eco_cap_margin 20
# Hold is repaired only where it is within a small margin. At the full margin
# of the global routes the ECO added 370 hold buffers to a design that met
# hold. At 0.05 the fast corner's worst hold, a scan input of the memory
# test's controller, read 0.047 ns at sign-off in the first 1.3 layout.
set eco_hold_margin 0.08
# After the reroute, hold under this floor on the extracted wires is repaired
# once more, and the touched nets are routed again (run T17).
set eco_hold_floor 0.07
# An AHB-Lite address input kept four delay cells (1.9 ns at the slow corner)
# from hold repair on the estimated wires, and 0.41 ns of hold slack once
# routed, and missed the setup margin at +0.038 ns in the first 1.3 layout.
set hold_trim_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set hold_trim_margin 0.1

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

