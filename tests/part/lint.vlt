`verilator_config
// ============================================================================
// lint.vlt
// Lint waivers for the partition units
// ============================================================================

// The shared package is read whole by every unit, so its unused
// parameters and function bits are reported in each of them.
lint_off -rule UNUSEDPARAM  -file "*/ndt_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/ndt_pkg.sv"
