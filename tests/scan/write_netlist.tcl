# Scan netlist of a placed level, and the length that each chain must have

# the placed database, or the routed one of a change (ODB)
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_db $::env(RESULTS)/5_place.odb
}
set block [ord::get_db_block]
write_verilog $::env(NETLIST)

set settings [interp create]
$settings eval [list array set ::env [array get ::env]]
$settings eval [list source $::env(SETTINGS)]
set chains [$settings eval {set scan_chains}]
set exempt {}
if {[$settings eval {info exists scan_exempt}]} {
  set exempt [$settings eval {set scan_exempt}]
}

# clock port of a flop, back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
          set input [$cell findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A chain holds every scan flop of its clock. Spares are exempt while their
# clock pin is still on its tie net, and join their clock's chain once a
# change takes them.
foreach chain $chains {
  set length([dict get $chain clock]) 0
}
set spared 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set skip 0
  set clock_net [[$inst findITerm CLK] getNet]
  foreach pattern $exempt {
    if {[string match $pattern [$inst getName]] && $clock_net ne "NULL"
        && [regexp {^spare_\d+_tie_} [$clock_net getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr spared
    continue
  }
  set clock [clock_port $inst]
  if {![info exists length($clock)]} {
    error "[$inst getName] is clocked by '$clock', which no chain takes"
  }
  incr length($clock)
}

set out [open $::env(LENGTHS) w]
foreach chain $chains {
  set port [regsub -all {[][]} [dict get $chain in] {}]
  puts $out "+$port=$length([dict get $chain clock])"
  puts "[dict get $chain in]: $length([dict get $chain clock]) scan flops on [dict get $chain clock]"
}
close $out
puts "$spared scan flops exempt from the chains"
