# mbf_partition layout settings

set extra_lefs {}
set extra_liberty(slow) {}
set extra_liberty(typ) {}
set extra_liberty(fast) {}

# floorplan
set target_utilization 0.62
set aspect_ratio [expr {4.0 / 3.0}]
set die_size {}
set core_margin_x 3.84
set core_margin_y 3.78
set min_row_width 10.0
set macro_halo 10.0
set north_share 0.5

# Routing tracks on the cells' grid (0.48 across, 0.42 along the rows).
set tracks {
  Metal1    {0.48 0.42}
  Metal2    {0.48 0.42}
  Metal3    {0.48 0.42}
  Metal4    {0.48 0.42}
  Metal5    {0.48 0.42}
  TopMetal1 {2.28 2.28}
}

# pins
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_layer(west) Metal5
set pin_layer(east) Metal5
set front_end_pitch 4.8
set column_pitch 0.96
set control_pitch 1.92
set lane_offset 24.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 36.48
set strap_offset 9.12
set supply_voltage 1.08
set crossing_wires 364

# placement
set routing_layers Metal2-TopMetal1
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_density 0.68
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# scan
set scan_chains {
  {in scan_in out scan_out clock clk}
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

