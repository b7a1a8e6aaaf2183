set site_width 0.054
set row_height 0.27

# The SRAM pins lie on M4 at 0.048 um steps from the macro's origin, on the M4 tracks only when the
# origin's y is a whole number of track pitches: off by half a pitch, the router found no access to any pin.
set m4_pitch 0.048
proc on_m4_tracks {y direction} {
  set steps [expr {$y / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $::m4_pitch}]
}

# cell and macro area, with the scan flops that will replace the plain ones
proc design_areas {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(.*)$} [$master getName] -> vt]} {
      set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc add_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "floorplan: region $name holds [llength [$group getInsts]] cells"
}

proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# odb keeps the brackets of generate blocks escaped
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Sample SRAM row along the south edge, in facing pairs that share a pin channel. The first macro
# sits on the site grid, and the others follow at exact offsets so back-to-back pairs abut.
# Returns the row's east end and top.
proc place_sample_row {west_strip pin_channel} {
  set sample_width 16.72
  set sample_height 84.0
  set x [expr {round(($::margin + $west_strip) / $::site_width) * $::site_width}]
  set row_bottom [on_m4_tracks $::margin up]
  set row_top [expr {$row_bottom + $sample_height}]
  blockage $::margin $row_bottom $x $row_top
  foreach {first second} [instances_of fakeram_256x128] {
    place_fixed $first $x $row_bottom MY
    set x [expr {$x + $sample_width}]
    blockage $x $row_bottom [expr {$x + $pin_channel}] $row_top
    set x [expr {$x + $pin_channel}]
    place_fixed $second $x $row_bottom R0
    set x [expr {$x + $sample_width}]
  }
  puts [format "floorplan: sample SRAM row ends at x = %.2f um" $x]
  return [list $x $row_top]
}

# the cell area of the lanes' logic, optionally with the scan flops that will replace the plain ones
proc lane_cell_area {{scan_twins 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set lane_area 0.0
  foreach inst [$block getInsts] {
    if {[string match g_lane* [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      if {$scan_twins && [regexp {^DFFHQNx1_ASAP7_75t_(.*)$} [$master getName] -> vt]} {
        set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
      }
      set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $lane_area
}

# the lane's input registers of the broadcast stand in the lane, so that the hop from the root crosses the die
proc lane_patterns {lane} {
  set patterns [list "g_lane\\\[$lane\\\].*"]
  foreach name {valid ref first last} {
    lappend patterns "u_broadcast.lane_$name\\\[$lane\\\]*"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend patterns "u_broadcast.lane_sample\\\[$bit\\\]*"
  }
  return $patterns
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

proc edge_range {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# die, units and signal pins of a footprint DEF: each pin as name, layer, centre x and y, width and height in um
proc read_footprint {path} {
  set footprint [read [set channel [open $path]]]
  close $channel
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $footprint -> die_x die_y] ||
      ![regexp {UNITS DISTANCE MICRONS (\d+)} $footprint -> footprint_dbu]} {
    error "floorplan: no die area in $path"
  }
  set scale [expr {1.0 / $footprint_dbu}]
  set pins {}
  foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $footprint] {
    lappend pins [list $name $layer [expr {($x + ($x1 + $x2) / 2.0) * $scale}] [expr {($y + ($y1 + $y2) / 2.0) * $scale}] \
      [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
  }
  return [list [expr {double($die_x) / $footprint_dbu}] [expr {double($die_y) / $footprint_dbu}] $pins]
}

# every pin placed, or the floorplan stops
proc check_pin_count {count source} {
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$count != $ports} {
    error "floorplan: $source places $count pins of $ports ports"
  }
  puts "floorplan: $count pins from $source"
}
