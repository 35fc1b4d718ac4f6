# ============================================================================
# eco.tcl
# Timing repair on the routed top, routed again in place
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set ::clock_tree_built 1
read_corner_stage $build_dir/7_2_detail_route.odb {slow fast}
time_partition_leaves
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $build_dir/reports

# Worst slack with the corner that holds it
proc worst_path {side} {
  with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 1]
  lassign [slack_figures $side] wns tns
  set corner ""
  with_output_to_variable text [list report_checks -path_delay $side]
  regexp {Corner: (\S+)} $text -> corner
  list $wns $tns $corner
}

# Pins over their slew or capacitance limit at any corner
proc limit_violations {} {
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance -violators]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Ports whose net meets a cell other than a buffer. The clock port feeds
# the root of its tree and is left out.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "clk_core" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Signature of every placed cell: master and location
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Signal nets with their pin count
proc net_sizes {} {
  set sizes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set sizes [$net getName] [llength [$net getITerms]]
  }
  return $sizes
}

set lock_exempt {FIRM FIXED COVER LOCKED}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count 20 > $reports/eco_unrepaired_paths.rpt
report_checks -path_delay min -group_path_count 20 > $reports/eco_unrepaired_hold.rpt
lassign [worst_path max] first_setup_wns first_setup_tns first_setup_corner
lassign [worst_path min] first_hold_wns first_hold_tns first_hold_corner
puts "routed: setup $first_setup_wns ps ($first_setup_corner), hold $first_hold_wns ps ($first_hold_corner)"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round repairs on extracted wires, lets only new and changed cells
# move, clears the wires of every net whose pins changed or moved, and
# routes those nets again around the standing wires.
set round_log {}
set touched_total 0
set port_buffers 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [slack_figures max] setup_wns
  lassign [slack_figures min] hold_wns
  if {$setup_wns >= $eco_setup_margin && $hold_wns >= $eco_hold_margin && [limit_violations] == 0
      && [llength [bare_ports]] == 0} {
    break
  }

  set cells_before [cell_states]
  set nets_before  [net_sizes]

  # Slew and load are first repaired here, on extracted wires, since the
  # global route stage leaves them (see global_route.tcl).
  global_route -start_incremental
  size_clock_tree $clock_slew_target

  # Sign-off wants a buffer between every switching port and the logic, and
  # repair had taken some of them out (16 ports in run R11k).
  foreach bterm [bare_ports] {
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$bterm getNet] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    incr port_buffers
  }

  repair_design -slew_margin $eco_slew_margin {*}$::env(REPAIR_DESIGN_ARGS)
  repair_timing -setup -setup_margin $eco_setup_margin {*}$::env(REPAIR_TIMING_ARGS)
  repair_timing -hold -hold_margin $eco_hold_margin
  join_load_groups

  # Unchanged cells are locked for legalization, so that only new and
  # resized cells move, and set free again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in $lock_exempt || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of new, resized or moved cells, and nets that gained or lost pins
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name size} [net_sizes] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $size} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched_total [expr {$touched_total + [dict size $touched]}]

  global_route -end_incremental
  hold_clock_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/eco_drc.rpt \
    -verbose              1

  extract_parasitics -ext_model_file $extraction_rules -for_timing
  lassign [slack_figures max] round_setup_wns round_setup_tns
  lassign [slack_figures min] round_hold_wns round_hold_tns
  lappend round_log [format "%5d %8d %10.1f %12.1f %10.1f %12.1f %8d %8d" $round [dict size $touched] \
    $round_setup_wns $round_setup_tns $round_hold_wns $round_hold_tns [count_markers $reports/eco_drc.rpt] \
    [limit_violations]]
}
set rounds_run [llength $round_log]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$rounds_run} {
  set drc_count [count_markers $reports/eco_drc.rpt]
} else {
  set drc_count [count_markers $reports/detail_route_drc.rpt]
}
report_checks -path_delay max -group_path_count 20 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
lassign [worst_path max] setup_wns setup_tns setup_corner
lassign [worst_path min] hold_wns hold_tns hold_corner

set channel [open $reports/eco_rounds.rpt w]
puts $channel [format "%5s %8s %10s %12s %10s %12s %8s %8s" round nets "setup wns" "setup tns" "hold wns" "hold tns" drc limits]
puts $channel [join $round_log \n]
close $channel

write_figures $reports/eco.rpt [list \
  "instances"                  [llength [$block getInsts]] \
  "rounds"                     $rounds_run \
  "nets routed again"          $touched_total \
  "setup wns ps (routed)"      $first_setup_wns \
  "setup tns ps (routed)"      $first_setup_tns \
  "hold wns ps (routed)"       $first_hold_wns \
  "hold tns ps (routed)"       $first_hold_tns \
  "setup wns ps"               $setup_wns \
  "setup tns ps"               $setup_tns \
  "setup worst corner"         $setup_corner \
  "hold wns ps"                $hold_wns \
  "hold tns ps"                $hold_tns \
  "hold worst corner"          $hold_corner \
  "slew and load violations"   [limit_violations] \
  "port buffers added"         $port_buffers \
  "ports without a buffer"     [llength [bare_ports]] \
  "router drc markers"         $drc_count]

write_stage 7_3_eco
