# ============================================================================
# flat_timing.tcl
# Flat timing of a level with its partitions' parasitics
# ============================================================================

foreach variable {FLAT_CORNER FLAT_TOP FLAT_NETLIST FLAT_SPEF FLAT_SDC FLAT_LIBS FLAT_CLOCKS FLAT_DIR FLAT_REPORT AUTO_VIEW} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL flat_timing: $variable is not set"
    exit 2
  }
}
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set out_dir   $::env(FLAT_DIR)
set part_name ""
if {[info exists ::env(FLAT_PART)]} {
  set part_name $::env(FLAT_PART)
}
file mkdir $out_dir
if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
}

# A session that can't finish leaves its failing line in both reports.
proc stop {message} {
  foreach file [list $::out_dir/flat_$::corner.rpt $::env(FLAT_REPORT)] {
    set report [open $file w]
    puts $report "FAIL flat_timing: $message"
    close $report
  }
  puts "FAIL flat_timing: $message"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# The SDC takes its derates from the corner role: slow gives setup the
# aging derate, fast gives the plain OCV derate. The slow session times
# setup and hold at SS, the fast session hold at FF.
switch $corner {
  slow    {set checks {max min}}
  fast    {set checks {min}}
  default {stop "unknown corner $corner"}
}
set ::env(SIGNOFF_ROLE) $corner

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  read_liberty $lib
}
need_file $::env(FLAT_NETLIST)
if {[catch {read_verilog $::env(FLAT_NETLIST)} message]} {
  stop "netlist not read: $message"
}
if {$part_name ne ""} {
  foreach variable {FLAT_PART_NETLIST FLAT_PART_SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      stop "$variable is not set"
    }
  }
  need_file $::env(FLAT_PART_NETLIST)
  need_file $::env(FLAT_PART_SPEF)
  if {[catch {read_verilog $::env(FLAT_PART_NETLIST)} message]} {
    stop "partition netlist not read: $message"
  }
}
if {![link_design -hier $top]} {
  stop "$top not linked"
}

set part_instances {}
if {$part_name ne ""} {
  set part_instances [get_cells -filter "ref_name == $part_name" *]
  if {![llength $part_instances]} {
    stop "no instance of $part_name in $top"
  }
  foreach instance $part_instances {
    if {[get_property $instance is_hierarchical] ne "1"} {
      stop "[get_full_name $instance] is a leaf cell, not the netlist of $part_name"
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Parasitics go in before the SDC, because its port budgets count from the
# mean clock arrival that they set. Instance paths are read with the divider
# /, so a file with any other divider is refused.
proc check_divider {file} {
  set channel [open $file]
  set divider ""
  set lines 0
  while {$divider eq "" && [incr lines] < 200 && [gets $channel line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider ne "/"} {
    stop "$file has divider '$divider', not /"
  }
}

need_file $::env(FLAT_SPEF)
check_divider $::env(FLAT_SPEF)
if {[catch {read_spef $::env(FLAT_SPEF)} message]} {
  stop "parasitics not read: $message"
}
if {[llength $part_instances]} {
  check_divider $::env(FLAT_PART_SPEF)
}
foreach instance $part_instances {
  if {[catch {read_spef -path [get_full_name $instance] $::env(FLAT_PART_SPEF)} message]} {
    stop "partition parasitics not read for [get_full_name $instance]: $message"
  }
}

# Drivers without parasitics are left alone where nothing loads them or
# where tie cells hold the net constant, directly or through buffers. Any
# other such net would be timed with no wire at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/annotation_$corner.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no driver count in the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set constant 0
  if {$driver ne ""} {
    set constant [expr {[sta::pin_sim_logic_value $driver] in {0 1}}]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    stop "driver $name of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$constant || $net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

need_file $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
  stop "FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "SDC not read: $message"
}
if {![llength [all_clocks]]} {
  stop "the SDC makes no clock"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Each level's SDC derates only its own macros. Flat, every macro of the
# automotive view takes the macro derate of the corner.
namespace eval :: {source $::env(AUTO_VIEW)}
set macro_names [lmap lib $::automotive(libs,macros) {file rootname [file tail $lib]}]
set macro_cells [get_lib_cells -quiet [lmap name $macro_names {string cat */ $name}]]
if {[llength $macro_cells]} {
  set_timing_derate -late  -cell_delay $::automotive(derate,$corner,macro,late)  $macro_cells
  set_timing_derate -early -cell_delay $::automotive(derate,$corner,macro,early) $macro_cells
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

# Flat, the boundary is every pin of a partition instance. A partition timed
# alone has its own ports for a boundary.
if {[llength $part_instances]} {
  set boundary [list -through [get_pins -of_objects $part_instances]]
  set boundary_sets [list $boundary]
} else {
  set boundary_sets [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
}

# Owner of a pin: the partition instance that holds it, or the level itself
proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance $::part_instances {
    set prefix [get_full_name $instance]/
    if {[string first $prefix $name] == 0} {
      return [get_full_name $instance]
    }
  }
  if {[get_property $pin is_port]} {
    return port
  }
  return $::top
}

set unit [sta::unit_scale time]
set figures {}
set crossing_lines {}
foreach check $checks {
  set side [expr {$check eq "max" ? "setup" : "hold"}]
  set wns [expr {[sta::worst_slack_cmd $check] / $unit}]
  set tns [expr {[sta::total_negative_slack_cmd $check] / $unit}]
  if {abs($wns) > 1e6} {
    stop "no constrained $side path at $corner"
  }

  set crossing {}
  foreach boundary $boundary_sets {
    foreach path [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 {*}$boundary] {
      lappend crossing [list [get_property $path slack] $path]
    }
  }
  set crossing [lsort -real -index 0 $crossing]
  set crossing_wns none
  if {[llength $crossing]} {
    set crossing_wns [format %.1f [lindex $crossing 0 0]]
  }
  foreach item [lrange $crossing 0 4] {
    lassign $item slack path
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend crossing_lines [format "%-6s %-6s %9.1f  %-10s %-10s %s -> %s" $corner $side $slack \
      [owner $start] [owner $end] [get_full_name $start] [get_full_name $end]]
  }
  lappend figures [format "%-8s %-6s %10.1f %12.1f %14s" $corner $side $wns $tns $crossing_wns]

  report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
    > $out_dir/paths_${side}_$corner.rpt
  set channel [open $out_dir/crossing_${side}_$corner.rpt w]
  close $channel
  foreach boundary $boundary_sets {
    report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
      {*}$boundary >> $out_dir/crossing_${side}_$corner.rpt
  }
}

# ----------------------------------------------------------------------------
# Figures of this corner
# ----------------------------------------------------------------------------

set channel [open $out_dir/flat_$corner.rpt w]
foreach line $figures {
  puts $channel "figure $line"
}
foreach line $crossing_lines {
  puts $channel "crossing $line"
}
puts $channel "unannotated $corner $unannotated"
set part_spef [expr {[llength $part_instances] ? $::env(FLAT_PART_SPEF) : ""}]
puts $channel [string trimright "parasitics $corner $::env(FLAT_SPEF) $part_spef"]
close $channel
if {$corner eq "fast"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The fast session runs first and leaves its figures beside these.
set corner_names {slow SS fast FF}
set lines {}
foreach file [list $out_dir/flat_slow.rpt $out_dir/flat_fast.rpt] {
  if {![file readable $file]} {
    stop "no figures of the fast corner in $file"
  }
  set channel [open $file]
  foreach line [split [string trimright [read $channel]] \n] {
    if {![regexp {^(figure|crossing|unannotated|parasitics) (.*)$} $line -> kind text]} {
      stop "line not read in $file: $line"
    }
    dict lappend lines $kind $text
  }
  close $channel
}
foreach kind {figure crossing unannotated parasitics} {
  if {![dict exists $lines $kind]} {
    stop "no $kind lines in the corner figures"
  }
}

set misses {}
set summary {}
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-24s %s" design $top]
puts $report [format "%-24s %s" partitions [expr {[llength $part_instances] ? [join [lmap instance $part_instances {get_full_name $instance}] " "] : "none, the level alone"}]]
puts $report [format "%-24s %s" clocks $::env(FLAT_CLOCKS)]
foreach line [dict get $lines parasitics] {
  set files [lassign $line role]
  puts $report [format "%-24s %s" "parasitics [dict get $corner_names $role]" [join $files ", "]]
}
puts $report [format "%-24s %s" "drivers, no parasitics" "[join [dict get $lines unannotated] {, }] (unloaded or tied)"]
foreach role {slow fast} {
  set derates {}
  foreach kind {cell macro} {
    lappend derates [format "%s %s late, %s early" $kind \
      $::automotive(derate,$role,$kind,late) $::automotive(derate,$role,$kind,early)]
  }
  puts $report [format "%-24s %s" "derates [dict get $corner_names $role]" [join $derates "; "]]
}
puts $report ""
puts $report [format "%-8s %-6s %10s %12s %14s" corner check "wns ps" "tns ps" "crossing ps"]
foreach line [dict get $lines figure] {
  if {[scan $line "%s %s %f %f %s" role side wns tns crossing_wns] != 5} {
    stop "figure line not read: $line"
  }
  set label "$side [dict get $corner_names $role]"
  puts $report [format "%-8s %-6s %10.1f %12.1f %14s" [dict get $corner_names $role] $side $wns $tns $crossing_wns]
  lappend summary [format "%s %.1f ps" $label $wns]
  if {$wns < 0.0} {
    lappend misses [format "%s %.1f ps (tns %.1f)" $label $wns $tns]
  }
}
if {[llength $summary] != 3} {
  stop "[llength $summary] corner figures, not setup SS, hold SS and hold FF"
}
puts $report ""
puts $report "Worst paths across the boundary"
puts $report [format "%-6s %-6s %9s  %-10s %-10s %s" corner check "slack ps" from to path]
foreach line [dict get $lines crossing] {
  regsub {^slow } $line {SS   } line
  regsub {^fast } $line {FF   } line
  puts $report $line
}
puts $report ""
if {[llength $misses]} {
  puts $report "FAIL flat_timing: negative slack at [join $misses {, }]"
  set status 1
} else {
  puts $report "PASS flat_timing: [join $summary {, }]"
  set status 0
}
close $report
exit $status
