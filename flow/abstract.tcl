# ============================================================================
# abstract.tcl
# Block abstract and timing view for the top
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/5_3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$::env(TOP).lef

# One corner is loaded, so the view carries the slow clock-to-output only.
write_timing_model -library_name $::env(TOP)_ss $build_dir/abstract/$::env(TOP).lib
