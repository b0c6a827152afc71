# Layer ranges of chosen nets, kept by the global router and the repairs.
# net_layers pairs a partition pin pattern, matched against PIN or
# INSTANCE/PIN, or a net name pattern written net:PATTERN, with a range. The
# net at each such pin takes it, with the nets of the buffers that drive it or
# that it drives.
proc buffer_nets {net forward {depth 0}} {
  set nets [list $net]
  if {$depth >= 16} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    if {$forward && [$iterm isInputSignal]} {
      set next [[$inst findITerm X] getNet]
    } elseif {!$forward && [$iterm isOutputSignal]} {
      set next [[$inst findITerm A] getNet]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend nets {*}[buffer_nets $next $forward [expr {$depth + 1}]]
    }
  }
  return $nets
}

foreach {pattern range} $::net_layers {
  set nets {}
  # net:PATTERN names nets of the flow's own by their names
  if {[string match net:* $pattern]} {
    foreach net [get_nets -quiet [string range $pattern 4 end]] {
      lappend nets [get_full_name $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || !([string match $pattern $pin] || [string match $pattern [$inst getName]/$pin])} {
        continue
      }
      foreach found [buffer_nets $net [$iterm isOutputSignal]] {
        lappend nets [$found getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] > 0} {
    set_net_routing -layers $range [get_nets $nets]
  }
  puts "global route: [llength $nets] nets at $pattern on $range"
}
