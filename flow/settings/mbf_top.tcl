# mbf_top layout settings

set partition_views $::env(PNR_DIR)/mbf_partition/views
set extra_lefs [list $partition_views/mbf_partition.lef]
set extra_liberty(slow) [list $partition_views/mbf_partition_slow.lib]
set extra_liberty(typ) [list $partition_views/mbf_partition_typ.lib]
set extra_liberty(fast) [list $partition_views/mbf_partition_fast.lib]

# floorplan
# The west strip holds two upright columns of event banks (118.78 um each
# with 6 um halos), which face each other across the 52.6 um between them.
set west_strip 300.0
# The crossbar (400,000 um2 placed, 25,088 select terms) is bound by its
# wiring, mostly vertical. At the trial global route the east strip overflowed
# by about 33,000 tracks at 0.40 mm and 16,500 at 0.45 mm, and by 6,000 to
# 14,000 from 0.50 to 0.55 mm, where a wider strip no longer helps.
set east_strip 500.0
set channel 30.0
# within 20 um, and deep enough for two rows of front-end port buffers
set edge_margin 19.9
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

