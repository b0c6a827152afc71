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

# Insertion delay inside a partition, midway between its min and max clock
# tree paths, at the slew that reaches its clock pin. The tables are read from
# the partition's timing view of each corner.
proc view_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_start [string first {pin("clk")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $pin_start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row
    set head [string first "lu_table_template($template)" $text]
    regexp -start $head {index_1\s*\("([^"]*)"\)} $text -> index
    set index [split [string map {" " ""} $index] ,]
    set row [split [string map {" " ""} $row] ,]
    set value [lindex $row end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      if {$slew <= $high || $i == [llength $index] - 2} {
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
        set value [expr {[lindex $row $i] + $share * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# midway between the early and late rising arrival at a pin
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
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
