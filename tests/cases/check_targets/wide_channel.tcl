# The south partitions moved 10 um south, which widens the centre channel to
# about 40 um

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set step [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {u_part_sw u_part_se} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $step}]
  $inst setPlacementStatus FIRM
}
write_db $::env(TARGET_DB)
