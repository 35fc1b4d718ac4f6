# ============================================================================
# check_clock_layers.tcl
# Clock wiring above the leaf cells, by layer
# ============================================================================

foreach variable {LEF_FILES LAYERS_DEF LAYERS_ALLOWED LAYERS_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup: $variable is not set"
    exit 2
  }
}
set allowed $::env(LAYERS_ALLOWED)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYERS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set gate_patterns {ICG*}

# Loads on a clock net are sinks (clock pins of registers and clock gates,
# and macro pins) or cells of the tree (buffers, inverters). A net above the
# leaves drives tree cells alone, as the router's clock layer range reads
# it. The walk goes on through tree cells and clock gates.
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sink
  }
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return tree
  }
  foreach pattern $::gate_patterns {
    if {[string match $pattern [$master getName]]} {
      return gate
    }
  }
  return sink
}

set roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "CLOCK"} {
    lappend roots $net
  }
}
if {![llength $roots]} {
  # The DEF may mark only the nets: take the ports on clock nets.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
      lappend roots $net
    }
  }
}
if {![llength $roots]} {
  puts "FAIL setup: no clock port found in $::env(LAYERS_DEF)"
  exit 2
}

set upper_nets {}
set leaf_count 0
set seen [dict create]
set queue $roots
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set tree_loads 0
  set sink_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set kind [load_kind $iterm]
    if {$kind eq "tree"} {
      incr tree_loads
    } else {
      incr sink_loads
    }
    if {$kind eq "sink"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$tree_loads && !$sink_loads} {
    lappend upper_nets $net
  } else {
    incr leaf_count
  }
}

# ----------------------------------------------------------------------------
# Wires by layer
# ----------------------------------------------------------------------------

# Wire off the allowed layers is pin access, not routing, where the whole
# segment lies within this reach (um) of a pin of its net: the stack of
# vias down to an M1 pin needs short jogs on M2 to M4.
set pin_reach 1.0
if {[info exists ::env(LAYERS_PIN_REACH)]} {
  set pin_reach $::env(LAYERS_PIN_REACH)
}

proc near_pin {pins point reach} {
  lassign $point x y
  foreach box $pins {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

set decoder [odb::dbWireDecoder]
set length [dict create]
set access [dict create]
set outside {}
set unrouted {}
foreach net $upper_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set reach [expr {round($pin_reach * $dbu)}]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        set span [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        if {$span > 0} {
          if {![dict exists $length $layer]} {
            dict set length $layer 0.0
            dict set access $layer 0.0
          }
          dict set length $layer [expr {[dict get $length $layer] + $span}]
          if {$layer ni $allowed} {
            if {[near_pin $pins $previous $reach] && [near_pin $pins $point $reach]} {
              dict set access $layer [expr {[dict get $access $layer] + $span}]
            } else {
              lappend outside [list [$net getName] $layer $span $previous $point]
            }
          }
        }
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(LAYERS_REPORT) w]
puts $report [format "%-30s %12s" "clock nets above the leaves" [llength $upper_nets]]
puts $report [format "%-30s %12s" "leaf nets" $leaf_count]
puts $report [format "%-30s %12s" "allowed layers" [join $allowed " "]]
puts $report ""
puts $report [format "%-30s %12.2f" "pin reach um" $pin_reach]
puts $report ""
puts $report [format "%-10s %14s %14s" layer "wire um" "access um"]
foreach layer [lsort [dict keys $length]] {
  puts $report [format "%-10s %14.1f %14.1f" $layer [dict get $length $layer] [dict get $access $layer]]
}
puts $report ""
foreach item $outside {
  lassign $item name layer span from to
  puts $report [format "outside %-40s %-4s %8.3f um  (%s) (%s)" $name $layer $span $from $to]
}
foreach name $unrouted {
  puts $report "unrouted $name"
}

set status 0
if {[llength $outside] || [llength $unrouted]} {
  set status 1
  set layers [lsort -unique [lmap item $outside {lindex $item 1}]]
  puts $report [format "FAIL clock_layers: %d wires on %s, %d nets unrouted" \
    [llength $outside] [expr {[llength $layers] ? [join $layers ,] : "no layer"}] [llength $unrouted]]
} else {
  puts $report "PASS clock_layers: every wire above the leaves on [join $allowed ,], or within reach of a pin"
}
close $report
exit $status
