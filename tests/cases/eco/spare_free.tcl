# A taken spare gate left without dont_touch must fail the spares check.
source [file join $::env(FLOW_DIR) common.tcl]
read_db $::env(ODB)
source $flow_dir/spares.tcl
check_spares $spare_group

set found [spare_instances]
set gate ""
foreach {kind master count} $spare_group {
  foreach inst [kind_instances $found $kind] {
    if {$gate eq "" && ![[$inst getMaster] isSequential] && [spare_taken $inst]} {
      set gate $inst
    }
  }
}
if {$gate eq ""} {
  error "spare_free: the database has no taken spare gate"
}
puts "spare_free: [$gate getName] loses dont_touch"
$gate setDoNotTouch 0
check_spares $spare_group
