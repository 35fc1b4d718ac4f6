# ============================================================================
# ndt_top.tcl
# Layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top stitches its own chains onto scan_in[0] to scan_in[15]. The
# partitions' chains are wired through in the RTL.
set scan_chain_count   16
set scan_chain_limit   1000
set scan_exclude       {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.70
set macro_halo         2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_tree_skew      30.0
set clock_tree_slew      28.0
set macro_clock_pins     {clk wclk rclk}
set macro_clock_buffer   BUFx16f_ASAP7_75t_L
set macro_clock_inverter INVx13_ASAP7_75t_L
set hold_margin          6.0
