# ============================================================================
# global_route.tcl
# Top global route, overflow check and repair
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set ::clock_tree_built 1
read_corner_stage $build_dir/6_cts.odb {slow fast}
time_partition_leaves
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $build_dir/reports

# The router writes its congestion report only where overflow is left, and
# may end without an error where that overflow lies in the tracks that the
# adjustments held back, so the report decides.
proc route_or_stop {args} {
  set report $::reports/global_route_congestion.rpt
  file delete -force $report
  set failed [catch {global_route -congestion_report_file $report {*}$args} message]
  set markers 0
  if {[file exists $report]} {
    set markers [count_markers $report]
  }
  if {$failed || $markers} {
    error "global route left $markers overflow markers, see $report[expr {$failed ? " ($message)" : ""}]"
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
hold_clock_layers
route_or_stop -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $reports/global_route_unrepaired_paths.rpt
lassign [slack_figures max] routed_setup_wns routed_setup_tns
lassign [slack_figures min] routed_hold_wns routed_hold_tns

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# No repair_design here: on global routes it buffered 10,000 nets that met
# their limits narrowly, legalized many of the buffers far from their nets
# in the crowded channels, doubled the routing demand and took setup to
# -5 ns. Slew and load are repaired on extracted wires in the ECO.
global_route -start_incremental
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin $global_route_hold_margin
join_load_groups
detailed_placement
check_placement -verbose
route_or_stop -end_incremental

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt
foreach corner {slow fast} {
  report_clock_skew -scene $corner -include_internal_latency > $reports/global_route_skew_$corner.rpt
}

lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
write_figures $reports/global_route.rpt [list \
  "instances"                  [llength [$block getInsts]] \
  "overflow markers"           0 \
  "setup wns ps (unrepaired)"  $routed_setup_wns \
  "setup tns ps (unrepaired)"  $routed_setup_tns \
  "hold wns ps (unrepaired)"   $routed_hold_wns \
  "hold tns ps (unrepaired)"   $routed_hold_tns \
  "setup wns ps"               $setup_wns \
  "setup tns ps"               $setup_tns \
  "hold wns ps"                $hold_wns \
  "hold tns ps"                $hold_tns]

write_stage 7_1_global_route
