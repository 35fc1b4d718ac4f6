# ============================================================================
# pins.tcl
# Port placement on the partition edge
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# Every group has a stretch of the edge of its own, so that the top sees
# upd_ at the west end and drn_ at the east end of the inner edge.
set placed {}
foreach {group start end patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pin group $group matches no port"
  }
  set x0 [expr {$die_x0 + $start * $die_width}]
  set x1 [expr {$die_x0 + $end * $die_width}]
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1
  set placed [concat $placed $names]
}

set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports in no pin group: $missing"
}

place_pins \
  -hor_layers $pin_layer_h \
  -ver_layers $pin_layer_v \
  -min_distance $pin_spacing_tracks \
  -min_distance_in_tracks

write_stage 3_pins
