# Clock arrival at each partition's registers against the top's own
# registers, at every corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set corners {slow typ fast}
set ::clock_tree_built 1
load_stage $stage $corners
set_propagated_clock [all_clocks]
if {$stage in {7_route 8_final}} {
  extract_for_timing $reports/$stage.clock.spef
} else {
  estimate_parasitics -placement
}

set out [open $reports/$stage.clock.txt w]
puts $out [format "%-10s %-5s %8s %9s %9s %9s %9s" partition corner "pin (ns)" "inside" registers "top mean" offset]
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  foreach inst [partition_instances] {
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max]
    set arrival [pin_arrival $pin $corner]
    set inside [view_insertion [lindex $extra_liberty($corner) 0] $slew]
    set registers($corner,$name) [expr {$arrival + $inside}]
    puts $out [format "%-10s %-5s %8.3f %9.3f %9.3f %9.3f %+9.3f" $name $corner $arrival $inside \
      $registers($corner,$name) $mean [expr {$registers($corner,$name) - $mean}]]
  }
}

# Skew between the partitions that exchange sums
puts $out ""
puts $out [format "%-22s %8s %8s %8s" pair slow typ fast]
foreach {first second} {u_part_nw u_part_ne u_part_sw u_part_se u_part_nw u_part_sw u_part_ne u_part_se} {
  set line [format "%-22s" "$first $second"]
  foreach corner $corners {
    append line [format " %+8.3f" [expr {$registers($corner,$first) - $registers($corner,$second)}]]
  }
  puts $out $line
}
close $out

set file [open $reports/$stage.clock.txt]
puts [read $file]
close $file
