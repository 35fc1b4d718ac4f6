# ============================================================================
# common.tcl
# Kit settings and design loading for every level
# ============================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25

set flop_pattern  DFFHQN*
set scan_pattern  SDFH*
set gate_pattern  ICG*

# Platform's wire values, then M5 for the clock above the leaves, whose
# resistance is less than half of the stock clock estimate.
set clock_wire_layer M5

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc read_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_stage {odb} {
  read_views
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc write_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
