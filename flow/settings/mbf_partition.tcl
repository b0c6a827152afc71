# mbf_partition layout settings

set extra_lefs {}
set extra_liberty(slow) {}
set extra_liberty(typ) {}
set extra_liberty(fast) {}

# floorplan
set target_utilization 0.62
set aspect_ratio [expr {4.0 / 3.0}]
# Release 1.3 keeps release 1.2's outline, whatever the netlist's area
set die_size {1221.12 918.54}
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
# The control group holds 76 pins and the memory test's 35. At four tracks
# apiece it would reach the column lanes beside the middle bank, so each pin
# takes three.
set control_pitch 1.44
set lane_clearance 10.0
# the memory test's pins start this far from the core's west edge
set test_pin_inset 16.0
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

# memory test controller, placed beside the four delay banks
set test_controller u_mbist

# spares
# Spares make up spare_share of the netlist's standard cells, counted when
# they are placed, in groups of eight gates with their tie cells. A netlist of
# 17,881 cells gets 22 groups (176 gates). The flop is the scan flop that
# every register of the layout is, with its test enable tied low.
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
# Groups stay off the port buffers at the pins, whose paths have short budgets.
set spare_port_clearance 50.0

# clock tree
set clock_layers Metal3-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
# The distance between tree buffers is left to the tree builder. Bounded at
# 100 um, the tree took 16 levels and 2.8 ns to the column-end registers, and
# its on-chip variation cost their port paths about 0.2 ns. Unbounded, it
# takes 11 levels and 1.9 ns.
set clock_buffer_distance {}
# Registers on port paths must stay near the mean clock arrival.
set clock_max_skew 0.15
set late_clock_registers {}
set late_clock_buffer sg13g2_buf_2

# timing repair
# Hold is repaired at the fast corner too. The SRAMs' inputs get the wider
# margin, which the port paths cannot afford. hold_uncertainty is the SDC's.
set timing_corners {slow fast}
# At 7.0 ns a margin of 0.1 ns left the fine delay 0.020 ns short in flat
# timing, where the top's clock tree feeds the partition (first trial).
set setup_margin 0.2
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_uncertainty 0.05

# ECO on the routed design: repair against extracted parasitics
# The memory test's compare path, from the inject bit through every bank's
# compare to the first failing bit (u_mbist.miss_bit_q), crosses the
# partition twice, and detailed routing left it at -0.10 ns (run B1). The ECO
# resizes its drivers on the extracted wires, and only the nets it touched
# are routed again, since a reroute of every wire cost the path 0.3 ns.
set routed_stage 7_eco
set eco_setup_margin 0.2
set eco_reroute_all 0
# Hold is met once routed. At the 0.05 ns margin of the global routes the
# ECO added 630 hold buffers, which cost the compare path 1.1 ns.
set eco_hold_margin 0.0

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

