# One flop in the middle of the chain bypassed: its successor takes the scan
# data of its predecessor, and its own scan input is left open.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# a flop whose Q net feeds the next flop's SCD directly
set bypassed ""
foreach flop [lrange $scan_flops [expr {[llength $scan_flops] / 2}] end] {
  set q [[$flop findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$flop findITerm SCD] ne "NULL" \
        && [[$flop findITerm SCD] getNet] ne "NULL"} {
      set bypassed $flop
      set next $iterm
      break
    }
  }
  if {$bypassed ne ""} {
    break
  }
}
if {$bypassed eq ""} {
  error "no flop with its successor on its Q net"
}

set previous [[$bypassed findITerm SCD] getNet]
$next disconnect
$next connect $previous
[$bypassed findITerm SCD] disconnect
puts "bypassed [$bypassed getName], now [[$next getInst] getName] follows its predecessor"
write_db $::env(TARGET_DB)
