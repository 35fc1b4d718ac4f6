# ============================================================================
# scan_swap.tcl
# Scan flop swap and clock-gate test enables
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
set test_enable [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_enable eq "NULL"} {
  error "scan_en or test_mode has no net"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# SDFH has only QN, like DFFHQN, so the stored polarity is unchanged. Flops
# with an asynchronous clear have no scan twin and stay as they are.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match $flop_pattern $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }
  regsub {^DFFHQN} $master_name SDFH twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }

  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of every inferred gate low. Each one is
# moved to test_mode so that shift clocks every register.
set retied 0
set kept 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match $gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  set tie {}
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq ""} {
      incr kept
      continue
    }
    lappend ties $tie
    $pin disconnect
  }
  $pin connect $test_enable
  incr retied
}

# Tie cells left without a load are removed.
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/scan_swap.rpt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "flops kept out" $skipped]
puts $report [format "%-28s %8d" "clock gates moved to test_mode" $retied]
puts $report [format "%-28s %8d" "clock gates kept as wired" $kept]
close $report

write_stage 2_scan
