# One crossbar cell moved into the north margin, above the port-buffer rows

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match u_crossbar.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {[$die yMax] - 20 * [$block getDbUnitsPerMicron]}]
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(TARGET_DB)
