# ============================================================================
# route_report.tcl
# Routed timing, area and routing figures
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/settings/corners.tcl

set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1
read_corner_stage $build_dir/final/$::env(TOP).odb $corner

set block   [ord::get_db_block]
set reports $build_dir/reports

extract_parasitics -ext_model_file $extraction_rules -for_timing

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/route_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_${corner}_drv.rpt
report_clock_skew > $reports/route_${corner}_skew.rpt

lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns

if {$corner eq "fast"} {
  write_figures $reports/route_fast.rpt [list \
    "setup wns ps" $setup_wns \
    "setup tns ps" $setup_tns \
    "hold wns ps"  $hold_wns \
    "hold tns ps"  $hold_tns]
  exit
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $fill_masters} {
    continue
  }
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set fast          [read_figures $reports/route_fast.rpt]
set global_route  [read_figures $reports/global_route.rpt]
set detail_route  [read_figures $reports/detail_route.rpt]
set finish        [read_figures $reports/finish.rpt]

set figures [list \
  "design"                     $::env(TOP) \
  "placed cells"               $cell_count \
  "cell area um2"              $cell_area \
  "utilization %"              [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] \
  "setup wns ps (slow)"        $setup_wns \
  "setup tns ps (slow)"        $setup_tns \
  "hold wns ps (slow)"         $hold_wns \
  "hold tns ps (slow)"         $hold_tns \
  "hold wns ps (fast)"         [dict get $fast "hold wns ps"] \
  "hold tns ps (fast)"         [dict get $fast "hold tns ps"] \
  "overflow markers"           [dict get $global_route "overflow markers"] \
  "router drc markers"         [dict get $detail_route "router drc markers"] \
  "router drc markers (fill)"  [dict get $finish "router drc markers"] \
  "antenna violations"         [dict get $detail_route "antenna violations"]]

# Clock wire by layer, from the layer check
set channel [open $reports/clock_layers.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(M[0-9]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> layer length access]} {
    lappend figures "clock wire um $layer" $length "clock pin access um $layer" $access
  } elseif {[regexp {^(PASS|FAIL) clock_layers} $line -> verdict]} {
    lappend figures "clock layer check" $verdict
  }
}
close $channel

write_figures $reports/route.rpt $figures
