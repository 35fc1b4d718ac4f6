# ==============================================================================
# ndt_top.sdc
# Top-level timing constraints, functional and shift modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode, corner role and automotive view
# ------------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE, and the flow may name one in
# SDC_MODE. Without either the flow mode applies, with the functional clocks
# and scan_en and test_mode free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow view}} {
    error "ndt_top.sdc: unknown mode $mode"
}

# The view mode is the flow mode without port drivers, for writing timing
# views, since a driving cell would be counted into every arc of a view.
set view_mode [expr {$mode eq "view"}]
if {$view_mode} {
    set mode flow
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
# clk_reg
# ------------------------------------------------------------------------------

set clock_gate [get_cells -hierarchical -filter "full_name =~ *u_clk_reg_gate* && ref_name =~ ICG*" *]
if {[llength $clock_gate] != 1} {
    error "ndt_top.sdc: expected one clock gate cell in u_clk_reg_gate, found [llength $clock_gate]"
}
set gate_output [get_pins -of_objects $clock_gate -filter "direction == output"]

if {$mode eq "shift"} {
    set reg_edges {1 2 3}
} else {
    set reg_edges {1 2 5}
}

# The register clock is created on the output pin of the clock gate in
# u_clk_reg_gate, because only leaf pins survive in the flat layout. The gate
# passes the high phase of every second core cycle (edges 1, 2 and 5 of
# clk_core). In shift mode test_mode holds it open, so that clk_reg follows
# clk_core edge for edge.
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges $reg_edges $gate_output

set reg_period [expr {$core_period * ($mode eq "shift" ? 1 : 2)}]
set_clock_uncertainty -setup [expr {ceil($reg_period * 0.3) / 10.0}] [get_clocks clk_reg]
set_clock_uncertainty -hold  8.0                                     [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Electrical limits and derates
# ------------------------------------------------------------------------------

set_max_transition             $automotive(max_transition,data)  [current_design]
set_max_transition -clock_path $automotive(max_transition,clock) [all_clocks]

set_timing_derate -late  -cell_delay -net_delay $automotive(derate,$role,cell,late)
set_timing_derate -early -cell_delay -net_delay $automotive(derate,$role,cell,early)

# The SRAM macros have a typical view only, so they carry the wider derate at
# every corner.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay $automotive(derate,$role,macro,late)  $macros
set_timing_derate -early -cell_delay $automotive(derate,$role,macro,early) $macros

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan off and the register clock gate under its
    # enable.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$mode eq "shift"} {
    # Shift mode holds the chains shifting, the register clock gate open and
    # the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Port loads and drivers
# ------------------------------------------------------------------------------

set_load 4.0  [concat [all_inputs] [all_outputs]]
set_load 10.0 [get_ports rec_*]
if {!$view_mode} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set reg_side  [at_mean_arrival clk_reg]

# ------------------------------------------------------------------------------
# Point stream (west)
# ------------------------------------------------------------------------------

set pt_inputs  [get_ports -filter "direction == input"  pt_*]
set pt_outputs [get_ports -filter "direction == output" pt_*]

set_input_delay  {*}$core_side -max 350.0 $pt_inputs
set_input_delay  {*}$core_side -min 0.0   $pt_inputs
set_output_delay {*}$core_side -max 350.0 $pt_outputs
set_output_delay {*}$core_side -min 0.0   $pt_outputs

# ------------------------------------------------------------------------------
# Record stream (east)
# ------------------------------------------------------------------------------

set rec_inputs  [get_ports -filter "direction == input"  rec_*]
set rec_outputs [get_ports -filter "direction == output" rec_*]

set_input_delay  {*}$core_side -max 435.0 $rec_inputs
set_input_delay  {*}$core_side -min 0.0   $rec_inputs
set_output_delay {*}$core_side -max 435.0 $rec_outputs
set_output_delay {*}$core_side -min 0.0   $rec_outputs

# ------------------------------------------------------------------------------
# Registers and interrupt (south, clk_reg)
# ------------------------------------------------------------------------------

set csr_inputs  [get_ports -filter "direction == input"  csr_*]
set csr_outputs [get_ports -filter "direction == output" {csr_* irq}]

set_input_delay  {*}$reg_side -max 780.0 $csr_inputs
set_input_delay  {*}$reg_side -min 0.0   $csr_inputs
set_output_delay {*}$reg_side -max 780.0 $csr_outputs
set_output_delay {*}$reg_side -min 0.0   $csr_outputs

# ------------------------------------------------------------------------------
# Scan and test controls (north)
# ------------------------------------------------------------------------------

# Budgets are 40% of the shift period in shift mode (2000 ps). In the
# functional mode the SoC holds scan_in static and does not sample scan_out.
# The top's own 20 chain outputs leave through an AND gate with scan_en and
# are held low there, and only the partitions' bits carry the last flop of
# their chains, so the ports keep only a token 50 ps outside delay there.
# They stay constrained without an exception.
if {$mode eq "func"} {
    set scan_budget 50.0
} else {
    set scan_budget [expr {0.4 * $core_period}]
}

# The flow gives scan_en, test_mode and the resets no outside delay and times
# them from clk_reg, whose edges fall on every second core edge. They switch
# only in test, which the shift mode times at its own period, so the flow
# repairs their hold without chasing setup at the functional periods.
if {$mode eq "flow"} {
    set control_budget 0.0
    set control_side   $reg_side
} else {
    set control_budget $scan_budget
    set control_side   $core_side
}

# Scan data moves only in shift mode, at 5000 ps, and the flow mode has the
# functional period. The flow therefore gives the scan ports the shift budget
# of 2000 ps and five core cycles (4347.8 ps) for setup, which leaves less
# than shift mode does, and keeps their hold check at the launching edge.
# Placement and repair then do not chase scan wires across the die at the
# core period, while shift paths between flops keep their hold repair.
if {$mode eq "flow"} {
    set scan_budget [expr {0.4 * 5000.0}]
    set shift_cycles 5
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_in*]
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from [get_ports scan_in*]
    set_multicycle_path -setup $shift_cycles -to [get_ports scan_out*]
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -to [get_ports scan_out*]
}

# scan_en and test_mode only switch between modes or shift cycles, which the
# shift mode times at its own period, and the functional mode holds them
# constant. The resets reach flop data pins from their ports only through the
# synchronizer bypass, which needs test_mode high. The flow therefore checks
# only the hold of these paths, so that repair does not spend itself on
# setup into every scan flop and reset register.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode rst_core_n rst_reg_n}]
}

# The partitions' timing views keep their scan arcs for the shift mode, and a
# view cannot see that scan_en is low in the functional mode. There the scan
# pins of a partition carry chain data that no flop takes (every scan flop
# selects D while scan_en is low), so those paths are cut in that mode only.
# The shift mode times them at its own period.
if {$mode eq "func"} {
    set_false_path -through [get_pins u_part*/scan_in*]
    set_false_path -through [get_pins u_part*/scan_out*]
}

# The top's own chains start at scan_in as well, and in the functional mode
# the SoC holds scan_in static and every scan flop selects D. The flow mode
# gives these paths five cycles, so repair leaves them at their shift length,
# and the functional mode would otherwise time them at one core period. Their
# setup is cut in that mode only, and hold stays. The equivalence proof of
# the final netlist, with scan_en and test_mode held low, shows that no
# register or output depends on scan_in there.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
}

set_input_delay  {*}$core_side    -max $scan_budget    [get_ports scan_in*]
set_input_delay  {*}$core_side    -min 0.0             [get_ports scan_in*]
set_input_delay  {*}$control_side -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay  {*}$control_side -min 0.0             [get_ports {scan_en test_mode}]
set_output_delay {*}$core_side -max $scan_budget    [get_ports scan_out*]
set_output_delay {*}$core_side -min 0.0             [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Clock control and resets (north)
# ------------------------------------------------------------------------------

set_input_delay {*}$core_side -max 300.0 [get_ports clk_reg_en]
set_input_delay {*}$core_side -min 0.0   [get_ports clk_reg_en]

set reset_ports [get_ports {rst_core_n rst_reg_n}]

if {$mode eq "func"} {
    # Both resets count from clk_core at its port, with no reference pin and
    # no generated clock, so that the bound below counts from the pin alone.
    set_input_delay 0.0 -clock clk_core $reset_ports

    # The resets are asserted asynchronously and released through the
    # synchronizers, so the removal check from the pins is cut. Assertion is
    # bounded to one register clock period, so that both synchronizers see it
    # by their next edge.
    set_false_path -hold -from $reset_ports
    set_max_delay -ignore_clock_latency 1739.13 -from $reset_ports
} else {
    # Where test_mode can be 1 the synchronizers are bypassed and the pins
    # drive the reset flops directly, so the resets are timed like the test
    # controls, hold included.
    set_input_delay {*}$control_side -max $control_budget $reset_ports
    set_input_delay {*}$control_side -min 0.0             $reset_ports
}
