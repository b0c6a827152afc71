# The memory test controller's cells moved to the east end of the core

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y
  }
}
write_db $::env(TARGET_DB)
