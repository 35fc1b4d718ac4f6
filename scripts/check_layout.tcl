# ============================================================================
# check_layout.tcl
# Placed-design check against the floorplan and scan rules
# ============================================================================

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Channels between the top's partitions are at most 10 um wide.
# Utilization is cells, taps and macros over the core. The partition's band
# is the 66% target with four points either way. The top has no target of
# its own, so its cells over its rows are held to the placement density.
set rules(ndt_part) {
  utilization_band  {62.0 70.0}
  signal_layer      M6
  partition_layer   {}
  facing            pairs
  pair_gap          {8.0 40.0}
  open_depth        {}
  pin_sides         {* S}
  channel_max       {}
}
set rules(ndt_top) {
  utilization_band  {}
  signal_layer      M7
  partition_layer   M6
  facing            open
  pair_gap          {8.0 12.0}
  open_depth        10.0
  channel_max       10.0
  pin_sides {
    pt_*        W
    rec_*       E
    csr_*       S
    irq         S
    clk_core    N
    clk_reg_en  N
    rst_core_n  N
    rst_reg_n   N
    scan_en     N
    test_mode   N
    scan_in*    N
    scan_out*   N
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set failures 0
set results {}

proc result {item pass figure} {
  global failures results
  if {!$pass} {
    incr failures
  }
  lappend results [format "%-4s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure]
}

proc finish {} {
  global failures results
  foreach line $results {
    puts $line
  }
  puts [format "%-4s %-18s %d failed" [expr {$failures ? "FAIL" : "PASS"}] layout $failures]
  exit [expr {$failures ? 1 : 0}]
}

proc stop {message} {
  puts [format "%-4s %-18s cannot check: %s" FAIL layout $message]
  exit 2
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_SETTINGS LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {![info exists rules($level)]} {
  stop "no rules for level $level"
}
set rule [dict create {*}$rules($level)]

foreach path [concat $::env(LEF_FILES) $::env(CHECK_DEF) $::env(CHECK_SETTINGS)] {
  if {![file readable $path]} {
    stop "$path is not readable"
  }
}
foreach path $::env(CHECK_SETTINGS) {
  if {[catch {source $path} message]} {
    stop "$path: $message"
  }
}
foreach name {macro_halo signal_layers clock_layers scan_chain_limit} {
  if {![info exists $name]} {
    stop "the settings give no $name"
  }
}

if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  stop "reading the layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_DEF) holds no design"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    stop "$name is no routing layer"
  }
  return [$layer getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  stop "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$core_area <= 0.0 || $row_area <= 0.0} {
  stop "the layout has no core rows"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density     [expr {100.0 * $cell_area / $row_area}]

set band [dict get $rule utilization_band]
if {[llength $band] == 2} {
  lassign $band low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% of %.0f um2 core (band %.1f to %.1f)" $utilization $core_area $low $high]
} else {
  if {![info exists place_density]} {
    stop "the settings give no place_density"
  }
  set high [expr {100.0 * $place_density}]
  result utilization [expr {$density <= $high}] \
    [format "%.1f %% of core, cells %.1f %% of rows (at most %.1f)" $utilization $density $high]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every standard cell, taps included, stays at least macro_halo from every
# SRAM edge, and partition_halo, where the settings give one, from every
# partition edge.
set crossings 0
set first {}
foreach macro $macros {
  set halo [expr {round($macro_halo * $dbu)}]
  if {[[$macro getMaster] getName] eq "ndt_part" && [info exists partition_halo]} {
    set halo [expr {round($partition_halo * $dbu)}]
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr crossings
      if {$first eq ""} {
        set first "[$inst getName] at [$macro getName]"
      }
    }
  }
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$p xMin] < [$q xMax] && [$p yMax] > [$q yMin] && [$p yMin] < [$q yMax]} {
      incr overlaps
      if {$first eq ""} {
        set first "[$a getName] overlaps [$b getName]"
      }
    }
  }
}
set halos [format %.2f $macro_halo]
if {[info exists partition_halo]} {
  append halos [format " (partitions %.2f)" $partition_halo]
}
result keep_out [expr {$macro_halo > 0 && $crossings == 0 && $overlaps == 0}] \
  [format "%d cells inside %s um of %d macros, %d macro overlaps%s" \
     $crossings $halos [llength $macros] $overlaps [expr {$first eq "" ? "" : " ($first)"}]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Each partition's nearest neighbour to the east and to the north, among the
# partitions whose span overlaps its own, leaves a channel no wider than the
# limit. A 2 x 2 array has four such channels.
set channel_max [dict get $rule channel_max]
if {$channel_max ne ""} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ndt_part"} {
      lappend partitions $inst
    }
  }
  set widths {}
  foreach a $partitions {
    set p [$a getBBox]
    foreach side {E N} {
      set gap {}
      foreach b $partitions {
        if {$b eq $a} {
          continue
        }
        set q [$b getBBox]
        if {$side eq "E" && [$q yMax] > [$p yMin] && [$q yMin] < [$p yMax] && [$q xMin] >= [$p xMax]} {
          set here [um [expr {[$q xMin] - [$p xMax]}]]
        } elseif {$side eq "N" && [$q xMax] > [$p xMin] && [$q xMin] < [$p xMax] && [$q yMin] >= [$p yMax]} {
          set here [um [expr {[$q yMin] - [$p yMax]}]]
        } else {
          continue
        }
        if {$gap eq "" || $here < $gap} {
          set gap $here
        }
      }
      if {$gap ne ""} {
        lappend widths [list [$a getName] $side $gap]
      }
    }
  }
  set widest {}
  foreach entry $widths {
    if {$widest eq "" || [lindex $entry 2] > [lindex $widest 2]} {
      set widest $entry
    }
  }
  set good [expr {[llength $partitions] == 4 && [llength $widths] == 4
                  && [lindex $widest 2] <= $channel_max}]
  result channels $good [format "%d channels between %d partitions, widest %s um (%s %s), at most %.1f" \
    [llength $widths] [llength $partitions] [expr {$widest eq "" ? "none" : [format %.3f [lindex $widest 2]]}] \
    [lindex $widest 0] [lindex $widest 1] $channel_max]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set distance [dict create \
    W [expr {[$box xMin] - [$die xMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] \
    N [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
  return [list $side [dict get $distance $side]]
}

set ports 0
set wrong 0
set first {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set wanted {}
  foreach {pattern side} [dict get $rule pin_sides] {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    set found "unplaced"
  } else {
    lassign [pin_side $bterm] found offset
    if {$offset > $dbu} {
      set found "inside"
    }
  }
  if {$wanted eq "" || $found ne $wanted} {
    incr wrong
    if {$first eq ""} {
      set first " ($name on $found, rule [expr {$wanted eq "" ? "none" : $wanted}])"
    }
  }
}
result pin_sides [expr {$ports > 0 && $wrong == 0}] "$wrong of $ports ports off their edge$first"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The edge that a macro's signal pins sit on, after its orientation
proc facing_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
                            S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Free distance in microns in front of an edge, up to the core edge or the
# first macro that overlaps the edge's span, and that macro
proc free_front {inst edge} {
  set box  [$inst getBBox]
  set core $::core
  switch $edge {
    W {set limit [expr {[$box xMin] - [$core xMin]}]}
    E {set limit [expr {[$core xMax] - [$box xMax]}]}
    S {set limit [expr {[$box yMin] - [$core yMin]}]}
    N {set limit [expr {[$core yMax] - [$box yMax]}]}
  }
  set hit {}
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    switch $edge {
      W {set gap [expr {[$box xMin] - [$o xMax]}]; set span [expr {[$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]}]}
      E {set gap [expr {[$o xMin] - [$box xMax]}]; set span [expr {[$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]}]}
      S {set gap [expr {[$box yMin] - [$o yMax]}]; set span [expr {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax]}]}
      N {set gap [expr {[$o yMin] - [$box yMax]}]; set span [expr {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax]}]}
    }
    if {$span && $gap >= 0 && $gap < $limit} {
      set limit $gap
      set hit $other
    }
  }
  return [list [um $limit] $hit]
}

set opposite {W E E W S N N S}
lassign [dict get $rule pair_gap] pair_min pair_max
set wrong 0
set first {}
foreach inst $macros {
  set edge [facing_edge $inst]
  if {$edge eq ""} {
    continue
  }
  lassign [free_front $inst $edge] depth hit
  set paired [expr {$hit ne "" && [facing_edge $hit] eq [dict get $opposite $edge]
                    && $depth >= $pair_min && $depth <= $pair_max}]
  if {[dict get $rule facing] eq "pairs"} {
    set good $paired
  } else {
    set good [expr {$paired || $depth >= [dict get $rule open_depth]}]
  }
  if {!$good} {
    incr wrong
    if {$first eq ""} {
      set first [format " (%s faces %s, %.1f um free)" [$inst getName] $edge $depth]
    }
  }
}
result macro_facing [expr {[llength $macros] > 0 && $wrong == 0}] \
  "$wrong of [llength $macros] macros with pins away from a logic channel$first"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Buffers, inverters and latches carry a chain without ending it.
# Whether a net is driven from the named port through buffers alone
proc from_port {net port} {
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inputs {}
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] == 1} {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    set net $next
  }
  return 0
}

proc pass_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {[llength $outputs] != 1} {
    return {}
  }
  set clocked [expr {"CLK" in $inputs}]
  if {[llength $inputs] == 1 || ($clocked && [llength $inputs] == 2 && "D" in $inputs)} {
    return [$inst findITerm [lindex $outputs 0]]
  }

  # Scan output gate, an AND with scan_en behind its buffers
  if {[llength $inputs] == 2 && [string match AND2* [$master getName]]} {
    foreach input $inputs {
      if {[from_port [[$inst findITerm $input] getNet] scan_en]} {
        return [$inst findITerm [lindex $outputs 0]]
      }
    }
  }
  return {}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Next element on a chain from a net: a scan flop's SI pin, a partition's
# scan input, or a scan output port, searched through every buffer and
# inverter tree that the net feeds, functional branches included.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } else {
        set out [pass_output $inst]
        if {$out ne ""} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set stitched 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && [$si getSigType] eq "SIGNAL"} {
      set drivers 0
      foreach iterm [$si getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          incr drivers
        }
      }
      incr stitched [expr {$drivers > 0 || [llength [$si getBTerms]] > 0}]
    }
  }
}

set chains 0
set longest 0
set broken {}
set on_chain [dict create]
set through_blocks 0
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $scan_ports] {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      lappend broken "$port after $length flops ([llength $next] next)"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ended 1
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          lappend broken "$port meets [$object getName] twice"
          break
        }
        dict set on_chain [$object getName] $port
        incr length
        set net [[output_of $object] getNet]
      }
      block {
        # A partition carries the chain from scan_in[j] to scan_out[j].
        regsub {^scan_in} [[$object getMTerm] getName] scan_out out_name
        set out [[$object getInst] findITerm $out_name]
        if {$out eq "NULL"} {
          lappend broken "$port has no $out_name on [[$object getInst] getName]"
          break
        }
        incr through_blocks
        set net [$out getNet]
      }
    }
  }
  if {$ended} {
    incr chains
    set longest [expr {max($longest, $length)}]
    if {$length > $scan_chain_limit} {
      lappend broken "$port holds $length flops"
    }
  }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]

if {$scan_flops == 0} {
  result scan_chains 0 "no scan flops in the layout"
} elseif {$stitched == 0} {
  result scan_chains 0 "unstitched: no SI of $scan_flops scan flops is driven, chains not checked"
} else {
  set detail [expr {[llength $broken] ? " ([lindex $broken 0])" : ""}]
  result scan_chains [expr {[llength $broken] == 0 && $off_chain == 0 && $chains > 0}] \
    [format "%d chains, longest %d flops (at most %d), %d of %d scan flops off chain, %d through partitions%s" \
       $chains $longest $scan_chain_limit $off_chain $scan_flops $through_blocks $detail]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The settings' layer ranges, every port and macro signal pin, and every wire
# of a signal net stay at or under the level's signal layer. Only supply
# nets use the layers above.
set limit [dict get $rule signal_layer]
set limit_level [layer_level $limit]
set faults {}

foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top_layer [lindex [split $range -] end]
  if {[layer_level $top_layer] > $limit_level} {
    lappend faults "$name reach $top_layer"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit_level} {
        lappend faults "port [$bterm getName] on [$layer getName]"
      }
    }
  }
}

set block_limit [dict get $rule partition_layer]
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
  set master_limit $limit_level
  if {$block_limit ne "" && [$master getName] eq "ndt_part"} {
    set master_limit [layer_level $block_limit]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $master_limit} {
          lappend faults "[$master getName]/[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend faults "special net [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Signal wiring is read from the DEF's NETS section, one net at a time.
set routed_nets 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
set net_name {}
set net_routed 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^\s*NETS\s+\d+} $line]
    continue
  }
  if {[regexp {^\s*END\s+NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
    set net_routed 0
  }
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    if {!$net_routed} {
      incr routed_nets
      set net_routed 1
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop "net $net_name is routed on an unknown layer $layer_name"
    }
    if {[$layer getRoutingLevel] > $limit_level} {
      lappend faults "net $net_name on $layer_name"
    }
  }
}
close $def
if {!$in_nets} {
  stop "$::env(CHECK_DEF) has no NETS section"
}
set detail [expr {[llength $faults] ? " ([lindex $faults 0])" : ""}]
result routing_layers [expr {[llength $faults] == 0}] \
  "[llength $faults] faults above $limit, the layers above for supply only, $routed_nets routed signal nets$detail"

finish
