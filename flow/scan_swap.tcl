# Scan flop swap: every flop with a scan twin takes it, test enable on scan_en

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![regexp {gcp} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
if {[llength $kept] > 0} {
  puts "scan: [llength $kept] sequential cells without a scan twin kept: [lrange $kept 0 19]"
}
set out [open $reports/scan.txt w]
puts $out "scan flops: $swapped"
puts $out "sequential cells left unscanned: [llength $kept]"
foreach line $kept {
  puts $out "  $line"
}
close $out

set file [open $reports/scan_area.txt w]
puts $file [format %.1f [cell_area]]
close $file
report_utilization scan $macro_halo
save_stage 2_scan
