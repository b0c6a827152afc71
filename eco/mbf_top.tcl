# STATUS bit 4, SWAPPED, on the spare cells of groups 5 and 3 (eco/001)
#
# Group 5 stands beside the AHB-Lite slave's read-data logic in the west
# strip, 62 um from the centre of the pins that the change connects, and holds
# the flag, its next state and the read term. Group 3, 219 um to the south,
# gives the second NOR2. Only the read term's NOR2 goes there, since the other
# NOR2 and the inverter after it sit on the path from the event banks to
# hrdata_q[4], which has 0.5 ns to spare.

set eco_kind metal

# The change's wires stay on Metal2 to Metal5, so that TopMetal1, TopMetal2
# and their vias keep release 1.4's masks.
set eco_signal_layers Metal2-Metal5

# net on a pin of the routed design
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$net getName]
}

set flag spare_5_flop_0
set ignored {u_sequencer.ignored_q$_DFFE_PN0P_}
set read_data {u_ahb_slave.hrdata_q[4]$_DFF_PN0_}
set status_write {u_ahb_slave.status_write_q$_DFF_PN0_}
set status_read {u_ahb_slave.status_read_q$_DFF_PN0_}

# existing nets
# hwdata[4] is taken where its hold buffers end at the slave, as hwdata[3] is
# for TRIG_IGNORED's clear (net584).
set hwdata_4 [pin_net rebuffer589 X]
# swap_now is taken at the inverter that drives it, beside the slave, since
# its buffered copy at swap_west_q's D pin runs on into the centre channel.
set swap_now [pin_net rebuffer2015 A]
set old_read_data [pin_net $read_data D]
set clock_leaf [pin_net $ignored CLK]
set fabric_reset [pin_net $ignored RESET_B]
# ignored_q's scan-enable net already drives eight pins, the fanout limit,
# so the flag takes a branch of scan_en's tree 54 um away with four. The
# nearer branch at rebuffer3082 has TopMetal1 wires, which its new route
# would have changed.
set scan_enable [pin_net fanout7118 X]
set scan_from [pin_net $ignored SCD]
# hreadyout_q resets to 1, so its flop holds the complement, and the value
# itself is the output of the inverter that drives ahb_hreadyout's buffer.
set ready [pin_net _09117_ Y]

# next state: INV(AOI21(SWAPPED, NAND2(status_write_q, hwdata[4]), swap_now))
reconnect spare_5_nand2_0 A [pin_net $status_write Q]
reconnect spare_5_nand2_0 B $hwdata_4
reconnect spare_5_nand2_0 Y eco_swapped_keep
reconnect spare_5_a21oi_0 A1 u_sequencer.swapped_q
reconnect spare_5_a21oi_0 A2 eco_swapped_keep
reconnect spare_5_a21oi_0 B1 $swap_now
reconnect spare_5_a21oi_0 Y eco_swapped_next_n
reconnect spare_5_inv_0 A eco_swapped_next_n
reconnect spare_5_inv_0 Y eco_swapped_next

# The flag is clocked from ignored_q's leaf of clk, ahead of the memory test's
# clock gate, and reset with ignored_q.
reconnect $flag CLK $clock_leaf
reconnect $flag RESET_B $fabric_reset
reconnect $flag D eco_swapped_next
reconnect $flag Q u_sequencer.swapped_q

# scan: chain 4 runs hrdata_q[17], the flag, ignored_q
reconnect $flag SCD $scan_from
reconnect $flag SCE $scan_enable
reconnect $ignored SCD u_sequencer.swapped_q

# read term, gated by hreadyout_q as the RTL's read-data register is:
# t = NOR2(NAND2(SWAPPED, status_read_q), hreadyout_q), D = INV(NOR2(t, D_old))
reconnect spare_5_nand2_1 A u_sequencer.swapped_q
reconnect spare_5_nand2_1 B [pin_net $status_read Q]
reconnect spare_5_nand2_1 Y eco_swapped_read_n
reconnect spare_3_nor2_0 A eco_swapped_read_n
reconnect spare_3_nor2_0 B $ready
reconnect spare_3_nor2_0 Y eco_swapped_read
reconnect spare_5_nor2_0 A eco_swapped_read
reconnect spare_5_nor2_0 B $old_read_data
reconnect spare_5_nor2_0 Y eco_read_data_4_n
reconnect spare_5_inv_1 A eco_read_data_4_n
reconnect spare_5_inv_1 Y eco_read_data_4
reconnect $read_data D eco_read_data_4
