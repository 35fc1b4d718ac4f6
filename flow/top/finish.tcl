# ============================================================================
# finish.tcl
# Top fill, final DRC count and final files
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set ::clock_tree_built 1
read_corner_stage $build_dir/7_3_eco.odb {slow}

set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires beside them.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# DRC count with fill
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/finish_drc.rpt
set drc_count [count_markers $reports/finish_drc.rpt]

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fill_count
  }
}

# Fillers and taps have no function, and the kit's cell models lack them.
write_db      $final_dir/$::env(TOP).odb
write_verilog -remove_cells [concat $fill_masters $tap_master] $final_dir/$::env(TOP).v
write_def     $final_dir/$::env(TOP).def

write_figures $reports/finish.rpt [list \
  "instances"           [llength [$block getInsts]] \
  "fill cells"          $fill_count \
  "router drc markers"  $drc_count]
