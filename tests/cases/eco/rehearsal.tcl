# Rehearsal of a metal-only change on the spares of one group. The group's
# flop drives its two inverters in series, and the second inverter drives
# the group's buffer, whose output stays open. Nothing of it reaches the
# design's logic, and the flop keeps its clock tied, so no chain or tree
# changes.

set eco_kind metal
set eco_signal_layers Metal2-Metal5

source $flow_dir/spares.tcl

# first group whose flop, inverters and buffer are all free
set block [ord::get_db_block]
set rehearsal_group ""
set groups [[odb::dbIntProperty_find $block spare_groups] getValue]
for {set group 0} {$group < $groups && $rehearsal_group eq ""} {incr group} {
  set free 1
  foreach kind {flop_0 inv_0 inv_1 buf_0} {
    set inst [$block findInst spare_${group}_$kind]
    if {$inst eq "NULL" || [spare_taken $inst]} {
      set free 0
    }
  }
  if {$free} {
    set rehearsal_group $group
  }
}
if {$rehearsal_group eq ""} {
  error "rehearsal: no group with its flop, inverters and buffer free"
}
set rehearsal_cells [lmap kind {flop_0 inv_0 inv_1 buf_0} {string cat spare_${rehearsal_group}_$kind}]
puts "rehearsal: group $rehearsal_group, [join $rehearsal_cells {, }]"

lassign $rehearsal_cells flop first second buffer
reconnect $flop Q eco_rehearsal_q
reconnect $first A eco_rehearsal_q
reconnect $first Y eco_rehearsal_n
reconnect $second A eco_rehearsal_n
reconnect $second Y eco_rehearsal_p
reconnect $buffer A eco_rehearsal_p
