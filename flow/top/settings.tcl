# ============================================================================
# settings.tcl
# Floorplan, pin and grid settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_margin         5.0
set west_strip         30.0
set east_strip         60.0
set strip_density      0.25

# The east block holds its synthesized area at half density, which is the
# placement density of 0.70 after the growth of about 1.4 that repair adds.
set east_density       0.50
set west_units         {g_link* u_axis_in.* u_quant.* u_hash.* u_frame.*}
set east_units         {u_final.* u_collect.* u_stage.* u_csr.*}
set west_macros        {fakeregfile_64x64}
set channel_width      10.0
set pin_window         20.0

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

set mouth_window       120.0
set mouth_depth        25.0
set foot_window        30.0
set pipe_window        40.0
set scan_out_gate      AND2x2_ASAP7_75t_R
set strip_links {
  u_event_pipe     west  east
  u_shift_pipe     west  east
  u_drained_pipe   east  west
}
# Register-domain flops whose core loads stand across the die
set centre_registers   {u_csr.config_shift*}
set unit_regions {
  collector        east_mouth   {u_collect.* g_status*.u_east_pipe.stage_q\\\[1\\\]*}
  registers        east_foot    {u_csr.*}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h        {M4 M6}
set pin_layer_v        {M5 M7}
set clock_pin_layer    M7
set pin_spacing_tracks 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Width, spacing, pitch and offset of each strap pair
set rail_width         0.018
set m5_strap           {0.120 0.072 5.400 0.300}
set m6_strap           {0.288 0.096 5.400 0.513}
set m7_strap           {0.544 0.256 10.800 1.000}
set m8_strap           {1.600 1.200 10.800 2.000}
set m9_strap           {1.600 1.200 10.800 3.000}
set via_cut_pitch      0.078
set top_via_cut_pitch  0.114
