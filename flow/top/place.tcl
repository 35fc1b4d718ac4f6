# ============================================================================
# place.tcl
# Repair and legal placement of the top level
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_stage $build_dir/5_2_scan_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Scan output gates
# ----------------------------------------------------------------------------

# Each of the top's own chains leaves through an AND gate with scan_en. In
# the functional mode the port is then held low, and the chain's last flop,
# which may stand anywhere on the die, has no path to it. Ports that a
# partition drives are left alone, since the partition's pin is cut there.
proc driven_by_block {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] isBlock]} {
      return 1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set gated 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set tail [$port getNet]
  if {[driven_by_block $tail]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set gate [odb::dbInst_create $block $gate_master ${name}_gate]
  set out [odb::dbNet_create $block ${name}_gated]
  $port disconnect
  $port connect $out
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  incr gated
}
puts "scan outputs gated: $gated"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The stitched chains are new nets, so the placement is refined once more
# with them in view.
global_placement -timing_driven -routability_driven -density $place_density -incremental

# The soft blockages on the channels only keep global placement from
# spilling the strips into them. The buffers that global placement put on
# the channel links were legalized outside the blocked channel, far off the
# wires' paths, so they are all removed with the blockages and repair buffers
# every net again with the channels open.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
remove_buffers

# ----------------------------------------------------------------------------
# Test enables
# ----------------------------------------------------------------------------

# The SE pins left open for global placement are joined again, scan flops
# to scan_en and clock gates to test_mode, and repair buffers both nets.
set test_enable [[ord::get_db_block] findNet test_mode]
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match $scan_pattern $master]} {
    $pin connect $scan_enable
  } elseif {[string match $gate_pattern $master]} {
    $pin connect $test_enable
  } else {
    error "open SE pin on [$inst getName] ($master)"
  }
  incr joined
}
puts "test enables joined: $joined"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
join_load_groups
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} \
  > $build_dir/reports/place_unrepaired_paths.rpt
report_worst_slack -max > $build_dir/reports/place_unrepaired_wns.rpt

source $::env(REPAIR_CONFIG_HOOK)
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

join_load_groups
detailed_placement
check_placement -verbose

write_stage 5_3_place
