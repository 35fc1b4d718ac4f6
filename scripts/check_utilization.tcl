# ============================================================================
# check_utilization.tcl
# Core utilization of the partition against its target
# ============================================================================

foreach variable {LEF_FILES UTIL_DEF UTIL_REPORT UTIL_TARGET UTIL_TOLERANCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL part_utilization: $variable is not set"
    exit 2
  }
}
set report_file $::env(UTIL_REPORT)
set target      $::env(UTIL_TARGET)
set tolerance   $::env(UTIL_TOLERANCE)

proc stop {message} {
  set report [open $::report_file w]
  puts $report "FAIL part_utilization: $message"
  close $report
  puts "FAIL part_utilization: $message"
  exit 2
}

if {![file readable $::env(UTIL_DEF)]} {
  stop "no DEF at $::env(UTIL_DEF)"
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[catch {read_def $::env(UTIL_DEF)} message]} {
  stop "DEF not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(UTIL_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill is left out. Decap, had the layout any, would count as a cell.
set fill_pattern FILLER*
set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set count [dict create cell 0 tap 0 macro 0 fill 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_SPACER" && [string match $fill_pattern [$master getName]]} {
    set kind fill
  } elseif {[string match CORE* $type]} {
    set kind cell
  } else {
    stop "instance [$inst getName] of class $type is neither cell, tap, fill nor macro"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$unplaced} {
  stop "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  stop "the layout has no core area"
}
if {[dict get $count cell] == 0 || [dict get $count macro] == 0} {
  stop "no cells or no macros in $::env(UTIL_DEF)"
}
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "%-24s %s" "design" [$block getName]]
puts $report [format "%-24s %s" "layout" $::env(UTIL_DEF)]
puts $report [format "%-24s %.2f x %.2f um" "core" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report ""
puts $report [format "%-24s %10s %14s" "" "instances" "area um2"]
foreach kind {cell tap macro} label {cells taps macros} {
  puts $report [format "%-24s %10d %14.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "%-24s %10d %14.1f" "fill, left out" [dict get $count fill] [dict get $area fill]]
puts $report [format "%-24s %10s %14.1f" "core" "" $core_area]
puts $report ""

set figure [format "%.2f %% of the core (target %.1f %%, band %.1f to %.1f)" $utilization $target $low $high]
if {$utilization < $low || $utilization > $high} {
  puts $report "FAIL part_utilization: $figure"
  set status 1
} else {
  puts $report "PASS part_utilization: $figure"
  set status 0
}
close $report
exit $status
