# ============================================================================
# repair_config.tcl
# Repair settings of the layout tool
# ============================================================================

# A few ends of the top's finalize unit lie far behind the rest, and the
# repair stops early once the worst end looks out of reach. It is told to
# close the ends within reach and to spend more area on speed, since the
# east block is placed at half density and has room.
if {$::env(LEVEL) eq "ndt_top"} {
  set_opt_config -close_reachable 1 -area_per_period 10
}
