# ============================================================================
# floorplan.tcl
# Top die, partition array, macros and rows
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Centre of the signal pins of a master whose names match the pattern, in
# microns from the master's origin.
proc pin_centre {master {pattern *}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no signal pin of [$master getName] matches $pattern"
  }
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
               [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Edge of the master (W, E, S or N) that its signal pins sit on
proc pin_edge {master} {
  lassign [pin_centre $master] x y
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Orientation that turns a master's pin edge to the wanted edge
proc facing {edge wanted} {
  if {$edge eq $wanted} {
    return R0
  }
  if {"$edge$wanted" in {WE EW}} {
    return MY
  }
  if {"$edge$wanted" in {SN NS}} {
    return MX
  }
  error "pin edge $edge cannot be turned to $wanted by a mirror"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} $found]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every size is taken from the partition's abstract, so a new ndt_part
# outline moves the strips and channels with it. Partition corners sit on a
# 0.432 um grid in x (sites and the M3 and M5 tracks) and on rows in y, so
# that the partition pins land on the top's tracks.
set part_master [$db findMaster ndt_part]
set part_width  [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

set x_grid 0.432
set y_grid 0.270

# ----------------------------------------------------------------------------
# Strip widths from the netlist
# ----------------------------------------------------------------------------

# Each strip is at least its set width, and wide enough for its units at the
# strip density beside its macros. Gates carry no unit name after synthesis,
# so the cell area is shared out by the units' registers. Flops count at the
# size of their scan twins, since the swap comes after the outline is set.
proc side_of {name} {
  foreach side {west east} {
    foreach pattern [set ::${side}_units] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return other
}

set cell_area 0.0
array set flops {west 0 east 0 other 0}
array set macro_room {west 0.0 east 0.0 other 0.0}
array set macro_column {west 0.0 east 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set name   [$master getName]
  if {[$master isBlock]} {
    if {$name ne "ndt_part"} {
      set side [expr {$name in $west_macros ? "west" : "east"}]
      set macro_room($side) [expr {$macro_room($side) + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
      set macro_column($side) [expr {max($macro_column($side), $width + 2 * $macro_halo)}]
    }
    continue
  }
  if {[string match $flop_pattern $name]} {
    regsub {^DFFHQN} $name SDFH twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set width [ord::dbu_to_microns [$twin getWidth]]
    }
    incr flops([side_of [string map {\\ {}} [$inst getName]]])
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

set flop_total [expr {$flops(west) + $flops(east) + $flops(other)}]
set core_height [expr {2 * $part_height + $channel_width}]
foreach side {west east} {
  set share($side) [expr {$flop_total > 0 ? double($flops($side)) / $flop_total : 0.0}]
  set logic($side) [expr {$cell_area * $share($side)}]
  set needed($side) [expr {($logic($side) / $strip_density + $macro_room($side)) / $core_height}]
}

# The east units are given a square block beside the staging column rather
# than a thin column over the core height, because the finalize unit's wide
# datapath must cross it within one cycle.
set east_block [expr {sqrt($logic(east) / $east_density)}]
set needed(east) [expr {max($needed(east), $east_block + $macro_column(east))}]

foreach side {west east} {
  set strip($side) [expr {max([set ${side}_strip], $needed($side))}]
}

set core_x0   [snap $die_margin $x_grid]
set core_y0   [snap $die_margin $y_grid]
set column_x0 [expr {$core_x0 + [snap_up $strip(west) $x_grid]}]
# Channels are at most channel_width wide, so the second column and row
# snap down onto the grid.
set column_x1 [expr {$column_x0 + [snap_down [expr {$part_width + $channel_width}] $x_grid]}]
set row_y0    $core_y0
set row_y1    [expr {$row_y0 + [snap_down [expr {$part_height + $channel_width}] $y_grid]}]
set array_right [expr {$column_x1 + $part_width}]
set array_top  [expr {$row_y1 + $part_height}]
set core_x1   [snap_up [expr {$array_right + $strip(east)}] $x_grid]
set core_y1   [snap_up $array_top $y_grid]
set die_x1    [snap_up [expr {$core_x1 + $die_margin}] $x_grid]
set die_y1    [snap_up [expr {$core_y1 + $die_margin}] $y_grid]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_part0 NW, u_part1 NE, u_part2 SW, u_part3 SE. Each is turned so that its
# pin edge faces the horizontal channel with the upd_ pins at the west end.
set part_edge [pin_edge $part_master]
if {$part_edge ni {S N}} {
  error "ndt_part pins lie on edge $part_edge, not on a horizontal edge"
}
set upd_x [lindex [pin_centre $part_master upd_*] 0]
set drn_x [lindex [pin_centre $part_master drn_*] 0]
set flip_x [expr {$upd_x > $drn_x}]

set partitions [macros_of ndt_part]
if {[llength $partitions] != 4} {
  error "expected 4 ndt_part instances, found [llength $partitions]"
}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x [expr {$column == 0 ? $column_x0 : $column_x1}]
  set y [expr {$row == 0 ? $row_y1 : $row_y0}]
  set wanted [expr {$row == 0 ? "S" : "N"}]
  set flip_y [expr {$part_edge ne $wanted}]
  set orient [lindex {R0 MX MY R180} [expr {$flip_x * 2 + $flip_y}]]
  place_at $inst $x $y $orient
}

# Channels from the placed partitions, which place_macro puts on the tracks
proc edge_of {insts edge reduce} {
  set values {}
  foreach inst $insts {
    lappend values [ord::dbu_to_microns [[$inst getBBox] $edge]]
  }
  return [tcl::mathfunc::$reduce {*}$values]
}
lassign $partitions part0 part1 part2 part3
set array_x0   [edge_of $partitions xMin min]
set array_x1   [edge_of $partitions xMax max]
set channel_y0 [edge_of [list $part2 $part3] yMax max]
set channel_y1 [edge_of [list $part0 $part1] yMin min]
set channel_x0 [edge_of [list $part0 $part2] xMax max]
set channel_x1 [edge_of [list $part1 $part3] xMin min]
set centre_y   [expr {($channel_y0 + $channel_y1) / 2.0}]

# ----------------------------------------------------------------------------
# Point queues
# ----------------------------------------------------------------------------

# Queue macros stand in a column at the west core edge, pins east towards the
# ingress logic, two above and two below the window of the pt_ pins, which
# is centred on the horizontal channel.
set queues [macros_of fakeregfile_64x64]
set queue_master [[lindex $queues 0] getMaster]
set queue_height [ord::dbu_to_microns [$queue_master getHeight]]
set queue_orient [facing [pin_edge $queue_master] E]
set queue_pitch  [expr {$queue_height + 2 * $macro_halo}]
set half         [expr {[llength $queues] / 2}]

set slot 0
foreach inst $queues {
  if {$slot < $half} {
    set y [expr {$centre_y + $pin_window / 2.0 + ($half - 1 - $slot) * $queue_pitch}]
  } else {
    set y [expr {$centre_y - $pin_window / 2.0 - $queue_height - ($slot - $half) * $queue_pitch}]
  }
  place_at $inst $core_x0 [snap $y 0.048] $queue_orient
  incr slot
}

# ----------------------------------------------------------------------------
# Record staging
# ----------------------------------------------------------------------------

# Staging macros stand at the east core edge, pins west towards the
# finalize unit, one on each side of the window of the rec_ pins.
set stages [macros_of fakeram7_64x256]
set stage_master [[lindex $stages 0] getMaster]
set stage_width  [ord::dbu_to_microns [$stage_master getWidth]]
set stage_height [ord::dbu_to_microns [$stage_master getHeight]]
set stage_orient [facing [pin_edge $stage_master] W]
set stage_x      [snap [expr {$core_x1 - $stage_width}] $x_grid]
if {$stage_x + $stage_width > $core_x1} {
  set stage_x [expr {$stage_x - $x_grid}]
}

set slot 0
foreach inst $stages {
  if {$slot == 0} {
    set y [expr {$centre_y + $pin_window / 2.0}]
  } else {
    set y [expr {$centre_y - $pin_window / 2.0 - $stage_height}]
  }
  place_at $inst $stage_x [snap $y 0.048] $stage_orient
  incr slot
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows are cut back around every macro by its keep-out, so no cell can be
# placed against a partition edge or an SRAM pin row. The SRAMs' wider
# keep-out is cut first, and the tap step cuts the partitions' own.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x0 [ord::dbu_to_microns [$row_box xMin]]
    set row_x1 [ord::dbu_to_microns [$row_box xMax]]
    set row_y0 [ord::dbu_to_microns [$row_box yMin]]
    set row_y1 [ord::dbu_to_microns [$row_box yMax]]
    if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
      continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set pieces [list [list $row_x0 [expr {$row_x0 + floor(($x0 - $row_x0) / $::site_width) * $::site_width}]] \
                     [list [expr {$row_x0 + ceil(($x1 - $row_x0) / $::site_width) * $::site_width}] $row_x1]]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1
      set sites [expr {int(round(($piece_x1 - $piece_x0) / $::site_width))}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$part $site [ord::microns_to_dbu $piece_x0] \
          [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $sites [$site getWidth]
        incr part
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ndt_part"} {
    continue
  }
  set box [$inst getBBox]
  cut_rows [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
           [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
           [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
           [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
}

# Every wire between the array and the east strip passes the last stretch
# of the horizontal channel. Repair buffers of the drain links heaped there
# (about 500, run R11e), and their short nets took the tracks that the
# links need, so that stretch holds no rows.
cut_rows [expr {$array_x1 - $mouth_keepout}] $channel_y0 [expr {$array_x1 + $macro_halo}] $channel_y1

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $partition_halo \
  -halo_width_y   $partition_halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f" "cell area um2 (scan sized)" $cell_area]
foreach side {west east} {
  puts $report [format "%-28s %10.1f %% of %d flops" "$side share" [expr {100.0 * $share($side)}] $flop_total]
  puts $report [format "%-28s %10.1f" "$side logic um2" $logic($side)]
  puts $report [format "%-28s %10.1f" "$side macro room um2" $macro_room($side)]
  puts $report [format "%-28s %10.1f (needed %.1f)" "$side strip um" $strip($side) $needed($side)]
}
puts $report [format "%-28s %10.1f" "east block side um" $east_block]
puts $report [format "%-28s %10.3f x %.3f" "partition um" $part_width $part_height]
puts $report [format "%-28s %10.3f x %.3f" "core um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-28s %10.3f x %.3f" "die um" $die_x1 $die_y1]
puts $report [format "%-28s %10.3f .. %.3f" "horizontal channel y um" $channel_y0 $channel_y1]
puts $report [format "%-28s %10.3f .. %.3f" "vertical channel x um" $channel_x0 $channel_x1]
puts $report ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $report [format "%-44s %-18s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

write_stage 1_floorplan
