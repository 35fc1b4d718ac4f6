# ==============================================================================
# ndt_part.sdc
# Partition timing constraints, functional and shift modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode, corner role and automotive view
# ------------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE, and the flow may name one in
# SDC_MODE. Without either the flow mode applies, with the functional clock
# and scan_en and test_mode free, so that shift paths get hold repair. The
# view mode is the flow mode without port drivers, for writing timing views,
# because the timing model would count the driver into every arc.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow view}} {
    error "ndt_part.sdc: unknown mode $mode"
}

# Corner role, slow unless sign-off names it
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

set view_file build/auto/view.tcl
if {[info exists ::env(AUTO_VIEW)]} {
    set view_file $::env(AUTO_VIEW)
} elseif {[info script] ne ""} {
    set view_file [file join [file dirname [info script]] .. build auto view.tcl]
}
source $view_file

# Commands count in ps and fF whichever library is read first, because the
# SRAM views are written in ns.
set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 5000.0
} else {
    set core_period 869.565
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps so that it
# never falls below the specification's figure.
set_clock_uncertainty -setup [expr {ceil($core_period * 0.3) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold  8.0                                      [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Electrical limits and derates
# ------------------------------------------------------------------------------

set_max_transition             $automotive(max_transition,data)  [current_design]
set_max_transition -clock_path $automotive(max_transition,clock) [all_clocks]

set_timing_derate -late  -cell_delay -net_delay $automotive(derate,$role,cell,late)
set_timing_derate -early -cell_delay -net_delay $automotive(derate,$role,cell,early)

# The SRAM macros have a typical view only, so they carry the wider derate at
# every corner.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay $automotive(derate,$role,macro,late)  $macros
set_timing_derate -early -cell_delay $automotive(derate,$role,macro,early) $macros

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan off and the clock gates under their enables.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$mode eq "shift"} {
    # Shift mode holds the chains shifting and the clock gates open.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Port loads and drivers
# ------------------------------------------------------------------------------

set_load 4.0 [concat [all_inputs] [all_outputs]]
if {$mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]

# ------------------------------------------------------------------------------
# Every port
# ------------------------------------------------------------------------------

# Each port has a flop beside its pin on both sides of the boundary, so each
# side owns half the period (434.8 ps at 1.15 GHz, rounded up). The reset
# rst_n comes registered from the top and is timed like data.
set half_period [expr {ceil($core_period * 5.0) / 10.0}]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$core_side -max $half_period $data_inputs
set_input_delay  {*}$core_side -min 0.0          $data_inputs
set_output_delay {*}$core_side -max $half_period [all_outputs]
set_output_delay {*}$core_side -min 0.0          [all_outputs]
