# ============================================================================
# place.tcl
# Electrical and setup repair, legal placement
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/5_2_scan_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The paths before repair show which RTL stages are long, so they are kept.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 > $build_dir/reports/place_unrepaired_paths.rpt
report_worst_slack -max > $build_dir/reports/place_unrepaired_wns.rpt

repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose

write_stage 5_3_place
