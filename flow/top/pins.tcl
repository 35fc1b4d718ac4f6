# ============================================================================
# pins.tcl
# Top-level ports and placement regions
# ============================================================================

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_stage $build_dir/2_scan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ndt_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 ndt_part instances, found [llength $partitions]"
}

set x_min {}
set x_max {}
set y_min {}
set y_max {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend x_min [ord::dbu_to_microns [$box xMin]]
  lappend x_max [ord::dbu_to_microns [$box xMax]]
  lappend y_min [ord::dbu_to_microns [$box yMin]]
  lappend y_max [ord::dbu_to_microns [$box yMax]]
}
set x_min [lsort -real $x_min]
set x_max [lsort -real $x_max]
set y_min [lsort -real $y_min]
set y_max [lsort -real $y_max]

set array_x0   [lindex $x_min 0]
set array_x1   [lindex $x_max end]
set channel_x0 [lindex $x_max 0]
set channel_x1 [lindex $x_min end]
set channel_y0 [lindex $y_max 0]
set channel_y1 [lindex $y_min end]
set centre_x   [expr {($channel_x0 + $channel_x1) / 2.0}]
set centre_y   [expr {($channel_y0 + $channel_y1) / 2.0}]

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set die_y1  [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# clk_core enters at the head of the vertical channel, where the trunk runs
# down to the centre of the partition array.
place_pin -pin_name clk_core -layer $clock_pin_layer \
  -location [list $centre_x $die_y1] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Stretches of each edge, in microns, given by the strips and channels
set window_y0 [expr {$centre_y - $pin_window / 2.0}]
set window_y1 [expr {$centre_y + $pin_window / 2.0}]
set west_x1   [expr {$array_x0 - $macro_halo}]
set east_x0   [expr {$array_x1 + $macro_halo}]

# Scan ports whose nets reach a partition carry its chains, and they enter
# beside the clock at the head of the vertical channel, which leads to the
# partitions' inner edges. The top's own chains start above the west strip
# and end above the east strip.
set partition_scan {}
set top_scan_in {}
set top_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  set reaches 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ndt_part"} {
      set reaches 1
    }
  }
  if {$reaches} {
    lappend partition_scan $name
  } elseif {[string match scan_in* $name]} {
    lappend top_scan_in $name
  } else {
    lappend top_scan_out $name
  }
}
set head_x0 [expr {$centre_x - 1.5 * $pin_window}]
set head_x1 [expr {$centre_x + 1.5 * $pin_window}]

# The register block sits at the south end of the east strip, so its reset
# and clock enable enter above that strip rather than at the array centre.
set pin_groups [list \
  point     left:$window_y0-$window_y1       {pt_*} \
  record    right:$window_y0-$window_y1      {rec_*} \
  register  bottom:$east_x0-$core_x1         {csr_* irq} \
  core      top:$channel_x0-$channel_x1      {rst_core_n scan_en test_mode} \
  control   top:$east_x0-$core_x1            {clk_reg_en rst_reg_n} \
  partition top:$head_x0-$head_x1            $partition_scan \
  scan_in   top:$core_x0-$west_x1            $top_scan_in \
  scan_out  top:$east_x0-$core_x1            $top_scan_out \
]

set placed {clk_core}
foreach {group region patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $region
  set placed [concat $placed $names]
}

set missing {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports in no pin group: $missing"
}

place_pins \
  -hor_layers $pin_layer_h \
  -ver_layers $pin_layer_v \
  -min_distance $pin_spacing_tracks \
  -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Groups are filled here rather than in the floorplan, because the scan swap
# before this stage makes every flop anew, and a new flop is in no group.
proc make_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

proc matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "no instance matches $pattern"
    }
  }
  return $found
}

set core_y0 [ord::dbu_to_microns [$core yMin]]
proc on_row {y} {
  return [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
}

# Units are held beside the interfaces they serve. The collector takes a
# column at the east mouth of the channel, so that the finalize unit keeps
# the rest of the east strip, and the register block sits at the foot of
# that strip above the csr_ pins. A region holds the named flops of a unit
# only, and the placer keeps every other cell out of it, so regions are
# kept to units whose flops are most of their area.
set boxes [dict create \
  channel      [list $array_x0 [on_row [expr {$channel_y0 + $macro_halo}]] \
                     $array_x1 [on_row [expr {$channel_y1 - $macro_halo}]]] \
  east_mouth   [list $east_x0 [on_row [expr {$centre_y - $mouth_window / 2.0}]] \
                     [expr {$east_x0 + $mouth_depth}] [on_row [expr {$centre_y + $mouth_window / 2.0}]]] \
  east_foot    [list $east_x0 $core_y0 $core_x1 [on_row [expr {$core_y0 + $foot_window}]]] \
]

set region_log {}
foreach {name box_name patterns} $unit_regions {
  set box [dict get $boxes $box_name]
  set members [make_region $name [matching $patterns] {*}$box]
  lappend region_log [format "%-34s %6d  %s" $name $members [join [lmap value $box {format %.3f $value}] " "]]
}

# Each stage of a channel pipeline gets a window of its own, at an even share
# of the way between the partition's upd_ or drn_ pins and the strip at the
# other end of the link. Left to itself, the placer heaps the stages at one
# end and leaves a single long hop.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_link\[(\d+)\]\..*\.(u_(upd|drn)_(credit_)?pipe)\.stage_q\[(\d+)\]} $name -> \
         index pipe link credit stage]} {
    lappend stages($index,$pipe) [list $stage $inst]
  }
}
set channel_box [dict get $boxes channel]
set windows {}
foreach key [lsort [array names stages]] {
  lassign [split $key ,] index pipe
  set partition [$block findInst u_part$index]
  set link [expr {[string match *upd* $pipe] ? "upd" : "drn"}]
  set pin_x {}
  foreach iterm [$partition getITerms] {
    if {[string match ${link}_* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      lappend pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  set pin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set strip_x [expr {$link eq "upd" ? $array_x0 : $array_x1}]

  # Stage 0 sits next to the sender: the queue for upd_ data and the
  # collector for drn_ credits, the partition for the other two.
  if {($link eq "upd") == ![string match *credit* $pipe]} {
    lassign [list $strip_x $pin_x] from_x to_x
  } else {
    lassign [list $pin_x $strip_x] from_x to_x
  }
  set count [expr {1 + [tcl::mathfunc::max {*}[lmap item $stages($key) {lindex $item 0}]]}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set x [expr {$from_x + ($stage + 1.0) / ($count + 1) * ($to_x - $from_x)}]
    foreach item $stages($key) {
      if {[lindex $item 0] == $stage} {
        lappend windows [list [expr {max($array_x0, $x - $pipe_window / 2.0)}] \
                              [expr {min($array_x1, $x + $pipe_window / 2.0)}] [lindex $item 1]]
      }
    }
  }
}

# Windows that overlap become one region, since regions must not overlap.
set merged {}
foreach window [lsort -real -index 0 $windows] {
  lassign $window x0 x1 inst
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
    lassign [lindex $merged end] last_x0 last_x1 members
    lset merged end [list $last_x0 [expr {max($last_x1, $x1)}] [concat $members [list $inst]]]
  } else {
    lappend merged [list $x0 $x1 [list $inst]]
  }
}
set window_index 0
foreach window $merged {
  lassign $window x0 x1 members
  set name "channel_pipe_$window_index"
  make_region $name $members $x0 [lindex $channel_box 1] $x1 [lindex $channel_box 3]
  lappend region_log [format "%-34s %6d  %.3f %.3f %.3f %.3f" $name [llength $members] \
    $x0 [lindex $channel_box 1] $x1 [lindex $channel_box 3]]
  incr window_index
}

# The vertical channel carries the clock trunk. Soft blockages keep global
# placement from spilling units into it when the east strip fills up, while
# repair and the clock tree may still place buffers there.
set core_y1 [ord::dbu_to_microns [$core yMax]]
create_blockage -region [list $channel_x0 $core_y0 $channel_x1 $channel_y0] -soft
create_blockage -region [list $channel_x0 $channel_y1 $channel_x1 $core_y1] -soft

set report [open $build_dir/reports/pins.rpt w]
puts $report [format "%-28s %10d" "ports" [llength $placed]]
puts $report ""
puts $report [join $region_log "\n"]
close $report

write_stage 3_pins
