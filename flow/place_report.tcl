# ============================================================================
# place_report.tcl
# Placed timing, area and congestion in the functional mode
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/5_3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set scan_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL $name]} {
      incr slvt_count
    }
    if {[string match $scan_pattern $name]} {
      incr scan_count
    }
    if {[string match *DFF* $name] || [string match $scan_pattern $name]} {
      incr flop_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route of the placed design estimates overflow and the timing
# with routed wires. It is not saved as a stage.
file delete -force $reports/place_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# The router writes the congestion report only where overflow is left.
set overflow_markers 0
if {[file exists $reports/place_congestion.rpt]} {
  set channel [open $reports/place_congestion.rpt]
  set overflow_markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$overflow_markers == 0} {
    error "congestion report without markers"
  }
}
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack_cmd max]
set routed_tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 20 > $reports/place_groute_paths.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set time_unit [sta::unit_scale time]
set summary [open $reports/place.rpt w]
puts $summary [format "%-30s %12s" design $::env(TOP)]
puts $summary [format "%-30s %12d" "placed cells" $cell_count]
puts $summary [format "%-30s %12d" "flops" $flop_count]
puts $summary [format "%-30s %12d" "scan flops" $scan_count]
puts $summary [format "%-30s %12.2f" "slvt share %" [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "%-30s %12.1f" "cell area um2" $cell_area]
puts $summary [format "%-30s %12.1f" "tap area um2" $tap_area]
puts $summary [format "%-30s %12.1f" "macro area um2" $macro_area]
puts $summary [format "%-30s %12.1f" "core area um2" $core_area]
puts $summary [format "%-30s %12.2f" "utilization %" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-30s %12.1f" "setup wns ps (placed)" [expr {$setup_wns / $time_unit}]]
puts $summary [format "%-30s %12.1f" "setup tns ps (placed)" [expr {$setup_tns / $time_unit}]]
puts $summary [format "%-30s %12d" "overflow markers (global route)" $overflow_markers]
puts $summary [format "%-30s %12.1f" "setup wns ps (global route)" [expr {$routed_wns / $time_unit}]]
puts $summary [format "%-30s %12.1f" "setup tns ps (global route)" [expr {$routed_tns / $time_unit}]]
close $summary
