# ============================================================================
# floorplan.tcl
# Core outline, rows, tracks, macros and taps
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, since the swap comes
# after the outline is set.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match $flop_pattern $name]} {
    regsub {^DFFHQN} $name SDFH twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps take one cell of 0.108 um in every 25 um of row, about 0.45% of rows.
# The outline is sized for the routed design, whose cells grow by repair and
# the clock tree, so the netlist area is scaled by the expected growth.
set tap_share 0.0045
set needed [expr {($cell_area * ($cell_growth + $tap_share) + $macro_area) / $target_utilization}]
set derived_width  [expr {sqrt($needed * $core_aspect)}]
set derived_height [expr {$derived_width / $core_aspect}]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_width  $derived_width
  set core_height $derived_height
}

set data_cell [$db findMaster $data_master]
set key_cell  [$db findMaster $key_master]
set data_width  [expr {double([$data_cell getWidth]) / $dbu}]
set data_height [expr {double([$data_cell getHeight]) / $dbu}]
set key_height  [expr {double([$key_cell getHeight]) / $dbu}]

# The outline never shrinks below the bank tiles, the strips and a south
# band for the pins.
set least_height [expr {$tile_height + $south_band_min}]
set least_width  [expr {$west_strip + $east_strip + $bank_count * (2 * $data_width + 2 * $macro_halo + $channel_min)}]
set core_height [expr {max($core_height, $least_height)}]
set core_width  [expr {max($core_width, $least_width)}]

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro pin side
# ----------------------------------------------------------------------------

# The fakeram pins sit on one vertical edge. Find which one in R0 from the
# LEF, then turn each column so that its pins face the bank channel.
proc pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no signal pins on [$master getName]"
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

foreach master [list $data_cell $key_cell] {
  set side [pin_side $master]
  if {$side eq "west"} {
    set face_east([$master getName]) MY
    set face_west([$master getName]) R0
  } else {
    set face_east([$master getName]) R0
    set face_west([$master getName]) MY
  }
}

# ----------------------------------------------------------------------------
# Bank tiles
# ----------------------------------------------------------------------------

foreach inst $macros {
  set name [$inst getName]
  if {![regexp $bank_regexp $name -> bank]} {
    error "macro $name has no bank index"
  }
  lappend bank_macros($bank) $inst
}
if {[array size bank_macros] != $bank_count} {
  error "found [array size bank_macros] banks, expected $bank_count"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_top [expr {$core_margin + $core_height}]
set tile_pitch [expr {($core_width - $west_strip - $east_strip) / $bank_count}]
set channel_width [expr {$tile_pitch - 2 * $data_width}]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set macro_log {}
foreach bank [lsort -integer [array names bank_macros]] {
  set keys {}
  set datas {}
  foreach inst $bank_macros($bank) {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $key_master} {
      lappend keys $inst
    } elseif {$master_name eq $data_master} {
      lappend datas $inst
    } else {
      error "unexpected macro $master_name in bank $bank"
    }
  }
  if {[llength $keys] != 1 || [llength $datas] != 3} {
    error "bank $bank holds [llength $keys] key and [llength $datas] data macros"
  }
  set datas [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $datas]

  set west_x [snap [expr {$core_x0 + $west_strip + $bank * $tile_pitch}] $site_width]
  set next_x [snap [expr {$core_x0 + $west_strip + ($bank + 1) * $tile_pitch}] $site_width]
  set east_x [snap [expr {$next_x - $data_width - $macro_gap}] $site_width]
  set upper_y [snap [expr {$core_top - $data_height}] $macro_pitch_y]
  set lower_y [snap [expr {$upper_y - $data_height}] $macro_pitch_y]
  set key_y   [snap [expr {$upper_y - $key_height}] $macro_pitch_y]
  set column_x($bank,west) $west_x
  set column_x($bank,east) $east_x
  set column_bottom $lower_y

  # West column: one data macro over the key macro, pins east
  put_macro [lindex $datas 0] $west_x $upper_y $face_east($data_master)
  put_macro [lindex $keys 0]  $west_x $key_y   $face_east($key_master)

  # East column: two data macros, pins west
  put_macro [lindex $datas 1] $east_x $upper_y $face_west($data_master)
  put_macro [lindex $datas 2] $east_x $lower_y $face_west($data_master)

  foreach inst [concat $keys $datas] {
    set box [$inst getBBox]
    lappend macro_log [format "%-3s %-60s %-4s %9.3f %9.3f" $bank [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Back-to-back columns of neighbouring tiles leave a sliver too narrow for a
# tapped row, so it is blocked for placement.
foreach bank [lsort -integer [array names bank_macros]] {
  if {$bank == 0} {
    continue
  }
  set gap_x0 [expr {$column_x([expr {$bank - 1}],east) + $data_width}]
  set gap_x1 $column_x($bank,west)
  if {$gap_x1 > $gap_x0} {
    odb::dbBlockage_create $block \
      [expr {round($gap_x0 * $dbu)}] [expr {round($column_bottom * $dbu)}] \
      [expr {round($gap_x1 * $dbu)}] [expr {round($core_top * $dbu)}]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area  [expr {$core_width * $core_height}]
set trial_area [expr {[lindex $trial_core_size 0] * [lindex $trial_core_size 1]}]
set used_area  [expr {$cell_area + $tap_area + $macro_area}]

set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f" "cell area um2 (scan sized)" $cell_area]
puts $report [format "%-28s %10.1f" "tap area um2" $tap_area]
puts $report [format "%-28s %10.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %10.3f x %.3f" "derived core um" $derived_width $derived_height]
puts $report [format "%-28s %10.3f x %.3f" "core um" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f" "die um" $die_width $die_height]
puts $report [format "%-28s %10.1f" "tile pitch um" $tile_pitch]
puts $report [format "%-28s %10.1f" "bank channel um" [expr {$channel_width}]]
puts $report [format "%-28s %10.1f" "south band um" [expr {$core_height - $tile_height}]]
puts $report [format "%-28s %10.2f" "utilization %" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "%-28s %10.2f" "utilization % after growth" [expr {100.0 * ($used_area + ($cell_growth - 1.0) * $cell_area) / $core_area}]]
puts $report [format "%-28s %10.2f" "utilization % at trial core" [expr {100.0 * $used_area / $trial_area}]]
puts $report ""
puts $report [join $macro_log "\n"]
close $report

write_stage 1_floorplan
