# ============================================================================
# flat_parasitics.tcl
# Netlist and parasitics of one level for flat timing
# ============================================================================

foreach variable {PARASITICS_ODB PARASITICS_MODE PARASITICS_SPEF PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL flat_timing: $variable is not set"
    exit 2
  }
}
if {![file readable $::env(PARASITICS_ODB)]} {
  puts "FAIL flat_timing: no database at $::env(PARASITICS_ODB)"
  exit 2
}
if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
}
file mkdir [file dirname $::env(PARASITICS_SPEF)]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# A routed level is extracted. A placed level has no wires yet, so its nets
# are estimated from the placement with the kit's wire values.
switch $::env(PARASITICS_MODE) {
  extract {
    read_db $::env(PARASITICS_ODB)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(PARASITICS_SPEF)
  }
  estimate {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(PARASITICS_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
  }
  default {
    puts "FAIL flat_timing: PARASITICS_MODE is $::env(PARASITICS_MODE), not extract or estimate"
    exit 2
  }
}

if {[info exists ::env(PARASITICS_NETLIST)] && $::env(PARASITICS_NETLIST) ne ""} {
  write_verilog $::env(PARASITICS_NETLIST)
}
