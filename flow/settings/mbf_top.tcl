# mbf_top layout settings

set partition_views $::env(PNR_DIR)/mbf_partition/views
set extra_lefs [list $partition_views/mbf_partition.lef]
set extra_liberty(slow) [list $partition_views/mbf_partition_slow.lib]
set extra_liberty(typ) {}
set extra_liberty(fast) {}

# floorplan
set west_strip 300.0
# The east strip is wider than the planned 0.30 mm. At 0.30 mm the crossbar
# spilled into the west strip and the channels, and at 0.372 mm a fifth of the
# die still overflowed at the trial global route (Metal2 at 100%), because the
# crossbar is bound by its wiring rather than by its 390,000 um2 of cells.
set east_strip 450.0
set channel 30.0
set edge_margin 15.0
set core_margin_x 3.84
set core_margin_y 3.78
set min_row_width 10.0
set macro_halo 6.0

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
set east_pitch 2.52

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 36.48
set strap_offset 9.12
set top_strap_layer TopMetal2
set top_strap_width 4.0
set top_strap_pitch 40.0
set top_strap_offset 10.0
set supply_voltage 1.08

# placement
set routing_layers Metal2-TopMetal2
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
# A lower density spread the crossbar across the partitions into the west
# strip, where only TopMetal2 could reach it.
set place_density 0.75
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Scan chains 0 to 3 run inside the partitions; the top stitches its own two.
set scan_chains {
  {in scan_in[4] out scan_out[4] clock clk}
  {in scan_in[5] out scan_out[5] clock clk_evt}
}

# clock tree
set clock_layers Metal3-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_buffer_distance 100
# Registers on port paths must stay near the mean clock arrival.
set clock_max_skew 0.15
set hold_margin 0.1

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

