# ============================================================================
# abstract.tcl
# Routed abstract, parasitics and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set corner    $::env(VIEW_CORNER)
set final_dir $build_dir/final
set view_dir  $build_dir/abstract
set reports   $build_dir/reports
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "lef"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_db $final_dir/$::env(TOP).odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set suffix [dict get {slow ss typical tt fast ff} $corner]
set ::clock_tree_built 1
read_corner_stage $final_dir/$::env(TOP).odb $corner

# The rules hold one model, so every corner is extracted from model 0, with
# the via resistances of the platform's RC script.
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
set spef $final_dir/$::env(TOP)_$suffix.spef
write_spef $spef
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

report_clock_latency > $reports/abstract_${corner}_latency.rpt
report_checks -path_delay max -group_path_count 5 > $reports/abstract_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/abstract_${corner}_hold.rpt

write_timing_model -corner $corner -library_name $::env(TOP)_$suffix \
  $view_dir/$::env(TOP)_$suffix.lib
