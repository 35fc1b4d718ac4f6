# ============================================================================
# write_netlist.tcl
# Netlist written from a placed or routed database
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
