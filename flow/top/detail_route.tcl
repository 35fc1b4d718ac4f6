# ============================================================================
# detail_route.tcl
# Top detailed route, DRC count and wiring check
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set ::clock_tree_built 1
read_corner_stage $build_dir/7_1_global_route.odb {slow fast}

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

hold_clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/detail_route_drc.rpt \
  -verbose              1

set drc_count [count_markers $reports/detail_route_drc.rpt]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $reports/detail_route_antennas.rpt]
set wiring_faults [check_wiring]

write_figures $reports/detail_route.rpt [list \
  "router drc markers"  $drc_count \
  "antenna violations"  $antenna_count \
  "wiring faults"       $wiring_faults]

write_stage 7_2_detail_route
