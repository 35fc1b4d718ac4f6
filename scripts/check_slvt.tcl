# ============================================================================
# check_slvt.tcl
# SLVT share of the standard cells of one level
# ============================================================================

foreach variable {LEF_FILES SLVT_DEF SLVT_REPORT SLVT_LIMIT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL slvt_share: $variable is not set"
    exit 2
  }
}
set report_file $::env(SLVT_REPORT)
set limit       $::env(SLVT_LIMIT)

proc stop {message} {
  set report [open $::report_file w]
  puts $report "FAIL slvt_share: $message"
  close $report
  puts "FAIL slvt_share: $message"
  exit 2
}

if {![file readable $::env(SLVT_DEF)]} {
  stop "no DEF at $::env(SLVT_DEF)"
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[catch {read_def $::env(SLVT_DEF)} message]} {
  stop "DEF not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(SLVT_DEF)"
}

# ----------------------------------------------------------------------------
# Count by threshold
# ----------------------------------------------------------------------------

# The share counts logic cells only: LEF class CORE with its tie cells.
# Taps (CORE WELLTAP) and fill and decap (CORE SPACER) are physical cells
# whose threshold follows the fill list rather than timing repair, so they
# are counted apart and left out of both terms, as are antenna cells and
# any other class. Blocks, macros and pads are not standard cells.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set counts [dict create logic 0 slvt 0 tap 0 tap_slvt 0 spacer 0 spacer_slvt 0 block 0 other 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set slvt   [string match *_SL $name]
  set type   [$master getType]
  if {[$master isBlock] || [string match PAD* $type]} {
    dict incr counts block
  } elseif {$type in $logic_types} {
    dict incr counts logic
    if {$slvt} {
      dict incr counts slvt
    }
    if {![regexp {_(L|R|SL)$} $name]} {
      lappend unknown $name
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
    if {$slvt} {
      dict incr counts tap_slvt
    }
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts spacer
    if {$slvt} {
      dict incr counts spacer_slvt
    }
  } else {
    dict incr counts other
  }
}
set logic [dict get $counts logic]
set slvt  [dict get $counts slvt]
if {$logic == 0} {
  stop "no standard cells in $::env(SLVT_DEF)"
}
set share [expr {100.0 * $slvt / $logic}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "%-30s %s" "design" [$block getName]]
puts $report [format "%-30s %s" "layout" $::env(SLVT_DEF)]
puts $report ""
puts $report [format "%-30s %10s %10s" "counted" "all" "SLVT"]
puts $report [format "%-30s %10d %10d" "logic cells" $logic $slvt]
puts $report [format "%-30s %10d %10d" "taps, left out" [dict get $counts tap] [dict get $counts tap_slvt]]
puts $report [format "%-30s %10d %10d" "fill and decap, left out" [dict get $counts spacer] [dict get $counts spacer_slvt]]
puts $report [format "%-30s %10d" "blocks and macros, left out" [dict get $counts block]]
puts $report [format "%-30s %10d" "other classes, left out" [dict get $counts other]]
puts $report ""

set status 0
if {[llength $unknown]} {
  set status 1
  set names [lrange [lsort -unique $unknown] 0 4]
  puts $report [format "FAIL slvt_share: %d logic cells of no known threshold (%s)" [llength $unknown] [join $names " "]]
} elseif {$share > $limit} {
  set status 1
  puts $report [format "FAIL slvt_share: %.2f %% SLVT, %d of %d logic cells (limit %.1f %%)" $share $slvt $logic $limit]
} else {
  puts $report [format "PASS slvt_share: %.2f %% SLVT, %d of %d logic cells (limit %.1f %%)" $share $slvt $logic $limit]
}
close $report
exit $status
