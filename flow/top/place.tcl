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
# Global placement
# ----------------------------------------------------------------------------

# The stitched chains are new nets, so the placement is refined once more
# with them in view.
global_placement -timing_driven -routability_driven -density $place_density -incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_stage 5_3_place
