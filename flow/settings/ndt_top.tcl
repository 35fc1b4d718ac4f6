# ============================================================================
# ndt_top.tcl
# Layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains take the scan_in bits that no partition instance is
# wired to, which the synthesized netlist lists at each instance. They must
# be the lowest bits, since the stitch counts its ports from scan_in[0].
set netlist_file [open $::env(NETLIST)]
set netlist_text [read $netlist_file]
close $netlist_file
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $netlist_text -> scan_msb]} {
  error "no scan_in port in $::env(NETLIST)"
}
set partition_scan_bits {}
foreach connection [regexp -all -inline {\.scan_in\(\{[^\}]*\}\)} $netlist_text] {
  foreach bit [regexp -all -inline {scan_in\[\d+\]} $connection] {
    lappend partition_scan_bits [string range $bit 8 end-1]
  }
}
set partition_scan_bits [lsort -integer -unique $partition_scan_bits]
unset netlist_text

set scan_chain_count   [expr {$scan_msb + 1 - [llength $partition_scan_bits]}]
set scan_chain_limit   1000
set scan_exclude       {}
if {$scan_chain_count < 1 || [lindex $partition_scan_bits 0] != $scan_chain_count} {
  error "scan_in bits 0 to [expr {$scan_chain_count - 1}] are not all free of the partitions"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.70
set macro_halo         2.0

# Cells may stand closer to a partition than to an SRAM, whose pins face
# the logic. With the SRAMs' 2 um on both sides, 6 of the channel's 10 um
# held rows, the pipe windows filled them, and repair buffers heaped into
# the gaps between windows, where global route overflowed (run R11c).
set partition_halo     0.54

# The clock tree, routing, ECO and finish settings of the top stand in
# flow/top/route_settings.tcl, which the clock tree stage and every later
# stage read.
