# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_stage $build_dir/5_1_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are walked in vertical bands, up one band and down the next, so that
# each chain is a compact run of neighbours.
set band_width 6.0
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int(double($x) / $dbu / $band_width)}]
  set rank [expr {$band % 2 == 0 ? $y : -$y}]
  lappend flops [list $band $rank $x $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# A partition brings every chain out on a port of its own, so its chain
# count follows the width of scan_in.
if {$scan_chain_count eq "ports"} {
  set scan_chain_count [llength [get_ports scan_in*]]
}

set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chain_count))}]
if {$chain_length > $scan_chain_limit} {
  error "$flop_count scan flops need more than $scan_chain_count chains of $scan_chain_limit"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The RTL ties each scan output low behind its port buffer. The chain end
# takes the place of the tie at that buffer's input.
proc chain_tail_pin {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match TIELO* $master]} {
        return [list tie $driver]
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return [list buffer $input]
        }
      }
    }
  }
  error "no driver found for $port"
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %6s  %-40s %-40s" chain flops first last]

set ties {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set source_net [$block findNet "scan_in\[$chain\]"]
  if {$source_net eq "NULL"} {
    error "no net on scan_in\[$chain\]"
  }
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $source_net
    }
  }

  lassign [chain_tail_pin "scan_out\[$chain\]"] kind object
  if {$kind eq "buffer"} {
    set old [$object getNet]
    $object disconnect
    $object connect $source_net
    lappend ties $old
  } else {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source_net
    lappend ties $old
  }
  puts $report [format "%-6d %6d  %-40s %-40s" $chain [llength $members] \
    [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
}
close $report

# Tie nets and cells that no longer drive anything are removed.
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

write_stage 5_2_scan_stitch
