set database $::env(AREA_DB)
set report_file $::env(AREA_OUT)
set title [expr {[info exists ::env(AREA_TITLE)] && $::env(AREA_TITLE) ne "" ? $::env(AREA_TITLE) : $database}]
set target_density [expr {[info exists ::env(AREA_DENSITY)] ? $::env(AREA_DENSITY) : 0.63}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set edge_room 3.0
set tolerance_percent 0.5

proc fail {message} {
  puts "FAIL area_use: $message"
  exit 1
}

# database, or the DEF written beside it
# The router's databases carry a newer schema than OpenROAD reads, so those are taken through the DEF
# that the same stage wrote; a DEF older than its database would show another layout, and fails.
if {![file exists $database]} {
  fail "no database $database"
}
set source $database
set source_note ""
if {[file extension $database] ne ".def" && [catch {read_db $database} message]} {
  set source [file rootname $database].def
  if {![file exists $source]} {
    fail "cannot read $database ($message) and no DEF beside it"
  }
  if {[file mtime $source] < [file mtime $database]} {
    fail "$source is older than $database"
  }
  set source_note " ($message)"
}
if {$source ne $database || [file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $source
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $source"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set um2 [expr {$dbu * $dbu}]
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows in $source"
}
set core_rect [$block getCoreArea]
set die_rect [$block getDieArea]
set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}
if {[box_area $core] <= 0} {
  fail "no core in $source"
}
set core_area [expr {[box_area $core] / $um2}]
set die_area [expr {[box_area $die] / $um2}]

proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc bbox_of {object} {
  return [rect_of [$object getBBox]]
}

proc area_of {shares args} {
  return [expr {[dict exists $shares {*}$args] ? [dict get $shares {*}$args] : 0.0}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# pieces of each box that lie outside the cutter
proc subtract {boxes cutter} {
  lassign $cutter cx1 cy1 cx2 cy2
  set pieces {}
  foreach box $boxes {
    if {![llength [overlap $box $cutter]]} {
      lappend pieces $box
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$y1 < $cy1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$y2 > $cy2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$x1 < $cx1} { lappend pieces [list $x1 $low $cx1 $high] }
    if {$x2 > $cx2} { lappend pieces [list $cx2 $low $x2 $high] }
  }
  return $pieces
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [box_area $box]}]
  }
  return $area
}

# area covered by a set of boxes, each point once, by a sweep in y
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set boxes [lsort -integer -index 1 $boxes]
  set count [llength $boxes]
  set next 0
  set active {}
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    while {$next < $count && [lindex $boxes $next 1] <= $low} {
      lappend active [lindex $boxes $next]
      incr next
    }
    set active [lmap box $active { if {[lindex $box 3] <= $low} continue; set box }]
    set spans [lsort -integer -index 0 [lmap box $active { list [lindex $box 0] [lindex $box 2] }]]
    set covered 0
    set reach -1e18
    foreach span $spans {
      lassign $span x1 x2
      if {$x1 > $reach} {
        set covered [expr {$covered + $x2 - $x1}]
        set reach $x2
      } elseif {$x2 > $reach} {
        set covered [expr {$covered + $x2 - $reach}]
        set reach $x2
      }
    }
    set area [expr {$area + double($covered) * ($high - $low)}]
  }
  return $area
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.3f %.3f) (%.3f %.3f)" [um $x1] [um $y1] [um $x2] [um $y2]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# SRAMs and halos
set sample_master fakeram_256x128
set hist_master fakeram7_256x32
set srams {}
set halos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [bbox_of $inst]
  lappend srams [list [$master getName] [plain_name $inst] $box $inst]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $box x1 y1 x2 y2
    lappend halos [list [plain_name $inst] [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] \
      [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]] $box]
  }
}
set sram_boxes {}
set sample_boxes {}
foreach sram $srams {
  set clipped [overlap [lindex $sram 2] $core]
  if {[llength $clipped]} { lappend sram_boxes $clipped }
  if {[lindex $sram 0] eq $sample_master} { lappend sample_boxes [lindex $sram 2] }
}
set sample_boxes [lsort -integer -index 0 $sample_boxes]
if {[llength $sample_boxes]} {
  set row_west [lindex $sample_boxes 0 0]
  set row_east [tcl::mathfunc::max {*}[lmap box $sample_boxes { lindex $box 2 }]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $sample_boxes { lindex $box 1 }]]
  set row_top [tcl::mathfunc::max {*}[lmap box $sample_boxes { lindex $box 3 }]]
}
set halo_boxes {}
foreach halo $halos {
  set pieces [list [overlap [lindex $halo 1] $core]]
  if {![llength [lindex $pieces 0]]} continue
  foreach box [concat $sram_boxes $halo_boxes] {
    set pieces [subtract $pieces $box]
  }
  lappend halo_boxes {*}$pieces
}

# placement blockages by where they stand against the sample SRAM row
# A blockage with a sample SRAM on each side and none under it is a pin channel; one with the whole
# row to its east is the west strip.
set slack [expr {round(0.1 * $dbu)}]
set blockage_kinds {"pin channels" "west strip" "other"}
foreach kind $blockage_kinds {
  dict set blockage_count $kind 0
  dict set blockage_hard $kind 0.0
  dict set blockage_soft $kind 0.0
  dict set blockage_sizes $kind {}
}
set blockage_boxes {}
set fixed_objects {}
foreach sram $srams {
  lappend fixed_objects [list [lindex $sram 0] [lindex $sram 1] [lindex $sram 2]]
}
foreach blockage [$block getBlockages] {
  set box [bbox_of $blockage]
  lassign $box x1 y1 x2 y2
  set kind other
  if {[llength $sample_boxes] && $y1 < $row_top && $y2 > $row_bottom} {
    set west_neighbour 0
    set east_neighbour 0
    set under 0
    foreach sram $sample_boxes {
      if {[llength [overlap $sram $box]]} { set under 1 }
      if {[lindex $sram 2] <= $x1 + $slack} { set west_neighbour 1 }
      if {[lindex $sram 0] >= $x2 - $slack} { set east_neighbour 1 }
    }
    if {!$under && $west_neighbour && $east_neighbour} {
      set kind "pin channels"
    } elseif {!$under && $x2 <= $row_west + $slack} {
      set kind "west strip"
    }
  }
  set pieces [list [overlap $box $core]]
  if {![llength [lindex $pieces 0]]} continue
  foreach cutter [concat $sram_boxes $halo_boxes $blockage_boxes] {
    set pieces [subtract $pieces $cutter]
  }
  set area [expr {[boxes_area $pieces] / $um2}]
  lappend blockage_boxes {*}$pieces
  dict incr blockage_count $kind
  if {[$blockage isSoft]} {
    dict set blockage_soft $kind [expr {[dict get $blockage_soft $kind] + $area}]
  } else {
    dict set blockage_hard $kind [expr {[dict get $blockage_hard $kind] + $area}]
  }
  dict lappend blockage_sizes $kind [format "%.2fx%.2f" [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
  lappend fixed_objects [list blockage $kind $box]
}
set obstacles [concat $sram_boxes $halo_boxes $blockage_boxes]

# guide regions, and the rest of the core in zones that take it in this order
set regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { rect_of $box }]
  if {[llength $boxes]} {
    lappend regions [$region getName] $boxes
  }
}
lassign $core core_x1 core_y1 core_x2 core_y2
set room [expr {round($edge_room * $dbu)}]
set zones [list "edge room" [list [list $core_x1 $core_y1 [expr {$core_x1 + $room}] $core_y2] \
  [list $core_x1 [expr {$core_y2 - $room}] $core_x2 $core_y2]]]
if {[llength $sample_boxes]} {
  lappend zones "east end" [list [list $row_east $core_y1 $core_x2 $core_y2]]
}
lappend zones "other rows" [list [list -1000000000 -1000000000 1000000000 1000000000]]
set categories [concat [dict keys $regions] [dict keys $zones]]

# areas of a box in each region, counted in every region that holds it, and of its rest in the zones
proc split_box {box} {
  set shares {}
  set rest [list $box]
  dict for {name boxes} $::regions {
    foreach region_box $boxes {
      set part [overlap $box $region_box]
      if {[llength $part]} {
        dict set shares $name [expr {[area_of $shares $name] + [box_area $part]}]
        set rest [subtract $rest $region_box]
      }
    }
  }
  dict for {name boxes} $::zones {
    if {![llength $rest]} break
    foreach zone_box $boxes {
      foreach piece $rest {
        set part [overlap $piece $zone_box]
        if {[llength $part]} {
          dict set shares $name [expr {[area_of $shares $name] + [box_area $part]}]
        }
      }
      set rest [subtract $rest $zone_box]
    }
  }
  return $shares
}

# free rows
foreach category $categories {
  dict set row_area $category 0.0
}
set row_boxes {}
foreach row $rows {
  set box [overlap [bbox_of $row] $core]
  if {![llength $box]} continue
  lappend row_boxes $box
  set free [list $box]
  foreach obstacle $obstacles {
    set free [subtract $free $obstacle]
  }
  foreach piece $free {
    dict for {name area} [split_box $piece] {
      dict set row_area $name [expr {[dict get $row_area $name] + $area / $um2}]
    }
  }
}
set rowless_area [expr {$core_area - [union_area [concat $row_boxes $obstacles]] / $um2}]

# each region's and zone's share of the core, and of the SRAMs and blockages
set category_area {}
set fixed_area {}
foreach category $categories {
  dict set category_area $category 0.0
  dict set fixed_area $category 0.0
}
dict for {name area} [split_box $core] {
  dict set category_area $name [expr {$area / $um2}]
}
foreach obstacle $obstacles {
  dict for {name area} [split_box $obstacle] {
    dict set fixed_area $name [expr {[dict get $fixed_area $name] + $area / $um2}]
  }
}

# cells by region and unit
set unit_order {u_buffer u_broadcast u_control u_extrap u_regs u_core_regs u_core_reset u_fab_reset}
set tail_units {"clock tree" "repair/hold" "port buffers" "scan" "other"}
proc unit_of {name} {
  if {[regexp {^(clkbuf|clkload|clock_balance|cts_)} $name]} { return "clock tree" }
  if {[regexp {^(hold|rebuffer|load_slew|split|wire|max_cap|max_length|fanout)[0-9_]} $name]} { return "repair/hold" }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^[a-z_]+_rst_n_buffer} $name]} { return "port buffers" }
  if {[string match scan_* $name]} { return "scan" }
  if {[regexp {^(g_lane\[[0-9]+\]|u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  return "other"
}
foreach category $categories {
  dict set cell_area $category 0.0
  dict set tap_area $category 0.0
  dict set fill_area $category 0.0
}
set unit_area {}
set units {}
set unplaced 0
set cell_total 0.0
set tap_total 0.0
set fill_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [bbox_of $inst]
  set area [expr {[box_area $box] / $um2}]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap_area
    set tap_total [expr {$tap_total + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill_area
    set fill_total [expr {$fill_total + $area}]
  } else {
    set kind cell_area
    set cell_total [expr {$cell_total + $area}]
    set unit [unit_of [plain_name $inst]]
    dict set units $unit 1
  }
  dict for {name share} [split_box $box] {
    set share [expr {$share / $um2}]
    dict set $kind $name [expr {[dict get [set $kind] $name] + $share}]
    if {$kind eq "cell_area"} {
      dict set unit_area $unit $name [expr {[area_of $unit_area $unit $name] + $share}]
    }
  }
}
set lane_units [lsort -dictionary [lsearch -all -inline [dict keys $units] g_lane*]]
set other_units [lsort [lmap unit [dict keys $units] {
  if {![string match u_* $unit] || $unit in $unit_order} continue
  set unit
}]]
set unit_list [concat $lane_units $unit_order $other_units $tail_units]

# power straps on M8 and M9
set strap_layers {M8 M9}
foreach layer $strap_layers {
  dict set straps $layer {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $strap_layers} continue
      set whole [overlap [rect_of $wire] $die]
      set box [overlap $whole $core]
      if {[llength $box]} {
        dict lappend straps $layer [list $box $whole [expr {min([$wire getDX], [$wire getDY])}]]
      }
    }
  }
}

# wire use per area and layer: regions, the sample row, the east end and the whole core
set route_layers {M2 M3 M4 M5 M6 M7}
set tech [ord::get_db_tech]
set use_areas {}
dict for {name boxes} $regions {
  lappend use_areas $name $boxes
}
if {[llength $sample_boxes]} {
  set row_box [list $row_west $row_bottom $row_east $row_top]
  foreach object $fixed_objects {
    if {[lindex $object 0] eq "blockage" && [lindex $object 1] ne "other"} {
      set row_box [list [expr {min([lindex $row_box 0], [lindex $object 2 0])}] $row_bottom $row_east $row_top]
    }
  }
  lappend use_areas "sample row" [list $row_box]
  set east_top $core_y2
  dict for {name boxes} $regions {
    foreach box $boxes {
      if {[lindex $box 2] > $row_east && [lindex $box 1] >= $row_top} {
        set east_top [expr {min($east_top, [lindex $box 1])}]
      }
    }
  }
  lappend use_areas "east end" [list [list $row_east $core_y1 $core_x2 $east_top]]
}
lappend use_areas core [list $core]

set guided_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]]} { incr guided_nets }
  if {[$net getWire] ne "NULL"} { incr wired_nets }
}
if {$guided_nets} {
  set method "global route guides of $guided_nets nets"
} elseif {$wired_nets} {
  set method "routed wires of $wired_nets nets"
} else {
  set method ""
}

# length of a wire or guide on its layer inside each area, along the longer side of its box
proc add_use {layer box} {
  lassign $box x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set half [expr {($y2 - $y1) / 2.0}]
    set across [expr {($y1 + $y2) / 2.0}]
    set from [expr {$x1 + $half}]
    set to [expr {$x2 - $half}]
    set along_index 0
    set across_index 1
  } else {
    set half [expr {($x2 - $x1) / 2.0}]
    set across [expr {($x1 + $x2) / 2.0}]
    set from [expr {$y1 + $half}]
    set to [expr {$y2 - $half}]
    set along_index 1
    set across_index 0
  }
  if {$to <= $from} return
  dict for {name boxes} $::use_areas {
    foreach area_box $boxes {
      set low [lindex $area_box $across_index]
      set high [lindex $area_box [expr {$across_index + 2}]]
      if {$across < $low || $across >= $high} continue
      set length [expr {min($to, [lindex $area_box [expr {$along_index + 2}]]) - max($from, [lindex $area_box $along_index])}]
      if {$length > 0} {
        dict set ::wire_use $layer $name [expr {[dict get $::wire_use $layer $name] + $length}]
      }
    }
  }
}

foreach layer $route_layers {
  foreach name [dict keys $use_areas] {
    dict set wire_use $layer $name 0.0
  }
}
if {$guided_nets} {
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer in $route_layers} {
        add_use $layer [rect_of [$guide getBox]]
      }
    }
  }
} elseif {$wired_nets} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer in $route_layers} {
          add_use $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# track capacity: tracks across an area times its length, less what the macros' obstructions cover
proc tracks_between {grid low high} {
  return [expr {[lsearch -sorted -integer -bisect $grid [expr {$high - 1}]] - [lsearch -sorted -integer -bisect $grid [expr {$low - 1}]]}]
}

proc oriented_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [bbox_of $inst] origin_x origin_y
  set corners {}
  foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {$height - $y}] $x }
      R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R270 { lappend corners $y [expr {$width - $x}] }
      MY { lappend corners [expr {$width - $x}] $y }
      MX { lappend corners $x [expr {$height - $y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {$origin_x + min($ax, $bx)}] [expr {$origin_y + min($ay, $by)}] \
    [expr {$origin_x + max($ax, $bx)}] [expr {$origin_y + max($ay, $by)}]]
}

proc track_capacity {layer box} {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {![dict exists $::track_grids $name]} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      dict set ::track_grids $name {}
    } else {
      dict set ::track_grids $name [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    }
  }
  set tracks [dict get $::track_grids $name]
  lassign $box x1 y1 x2 y2
  if {$horizontal} {
    return [expr {double([tracks_between $tracks $y1 $y2]) * ($x2 - $x1)}]
  }
  return [expr {double([tracks_between $tracks $x1 $x2]) * ($y2 - $y1)}]
}

set track_grids {}
foreach layer_name $route_layers {
  set layer [$tech findLayer $layer_name]
  dict for {name boxes} $use_areas {
    set capacity 0.0
    foreach box $boxes {
      set capacity [expr {$capacity + [track_capacity $layer $box]}]
      foreach sram $srams {
        set inst [lindex $sram 3]
        foreach obstruction [[$inst getMaster] getObstructions] {
          if {[$obstruction getTechLayer] ne $layer} continue
          set blocked [overlap [oriented_box $inst [rect_of $obstruction]] $box]
          if {[llength $blocked]} {
            set capacity [expr {$capacity - [track_capacity $layer $blocked]}]
          }
        }
      }
    }
    dict set track_length $layer_name $name $capacity
  }
}

# report
set lines {}
proc line {args} {
  lappend ::lines [format {*}$args]
}
proc percent {area} {
  return [expr {100.0 * $area / $::die_area}]
}

line "Area by use: %s" $title
line "database  %s" $database
if {$source ne $database} {
  line "read from %s, written with it%s" $source $source_note
}
line "areas in um2, shares in %% of the die (%.2f um2)" $die_area
line ""

line "Die"
line "%-22s %10s %10s %12s %8s" item "width um" "height um" "area um2" "% die"
lassign $die die_x1 die_y1 die_x2 die_y2
line "%-22s %10.3f %10.3f %12.2f %8.2f" die [um [expr {$die_x2 - $die_x1}]] [um [expr {$die_y2 - $die_y1}]] $die_area 100.0
line "%-22s %10.3f %10.3f %12.2f %8.2f" core [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]] $core_area [percent $core_area]
set ring [expr {$die_area - $core_area}]
line "%-22s %10s %10s %12.2f %8.2f" "margin ring" [format "%.3f" [um [expr {$core_x1 - $die_x1}]]] [format "%.3f" [um [expr {$core_y1 - $die_y1}]]] $ring [percent $ring]
line ""

line "SRAMs"
line "%-22s %6s %12s %8s %12s" macro count "area um2" "% die" "halo um2"
set sram_total 0.0
set halo_total [expr {[boxes_area $halo_boxes] / $um2}]
foreach master [lsort -unique [lmap sram $srams { lindex $sram 0 }]] {
  set count 0
  set area 0.0
  set halo_area 0.0
  foreach sram $srams {
    if {[lindex $sram 0] ne $master} continue
    incr count
    set area [expr {$area + [box_area [lindex $sram 2]] / $um2}]
    foreach halo $halos {
      if {[lindex $halo 0] eq [lindex $sram 1]} {
        set halo_area [expr {$halo_area + ([box_area [lindex $halo 1]] - [box_area [lindex $halo 2]]) / $um2}]
      }
    }
  }
  set sram_total [expr {$sram_total + $area}]
  line "%-22s %6d %12.2f %8.2f %12.2f" $master $count $area [percent $area] $halo_area
}
line "%-22s %6d %12.2f %8.2f %12.2f" total [llength $srams] $sram_total [percent $sram_total] $halo_total
if {![llength $halos]} {
  line "no SRAM has a halo"
}
line ""

line "Placement blockages"
line "%-22s %6s %12s %12s %8s  %s" kind count "hard um2" "soft um2" "% die" "size um"
set blockage_total 0.0
foreach kind $blockage_kinds {
  set hard [dict get $blockage_hard $kind]
  set soft [dict get $blockage_soft $kind]
  set blockage_total [expr {$blockage_total + $hard + $soft}]
  set sizes {}
  foreach size [lsort -unique [dict get $blockage_sizes $kind]] {
    lappend sizes "$size ([llength [lsearch -all [dict get $blockage_sizes $kind] $size]])"
  }
  line "%-22s %6d %12.2f %12.2f %8.2f  %s" $kind [dict get $blockage_count $kind] $hard $soft [percent [expr {$hard + $soft}]] [join $sizes ", "]
}
line "%-22s %6d %12s %12s %8.2f" total [llength [$block getBlockages]] "" "" [percent $blockage_total]
line "areas outside the core and under SRAMs are left out; %d routing obstructions are not placement blockages" [llength [$block getObstructions]]
line ""

# rows and cells by region and zone
set free_in_regions 0.0
set free_outside 0.0
foreach category $categories {
  if {[dict exists $regions $category]} {
    set free_in_regions [expr {$free_in_regions + [dict get $row_area $category]}]
  } else {
    set free_outside [expr {$free_outside + [dict get $row_area $category]}]
  }
}
set shown [lmap category $categories {
  if {[dict get $row_area $category] == 0 && [dict get $cell_area $category] == 0 && ![dict exists $regions $category]} continue
  set category
}]
line "Guide regions and zones"
foreach category $shown {
  if {[dict exists $regions $category]} {
    set where [join [lmap box [dict get $regions $category] { box_text $box }] ", "]
  } elseif {$category eq "east end"} {
    set where [format "rows east of the sample SRAM row (x > %.3f) outside the regions" [um $row_east]]
  } elseif {$category eq "edge room"} {
    set where [format "rows within %.1f um of the west and north core edges outside the regions" $edge_room]
  } else {
    set where "the other rows outside the regions"
  }
  line "%-12s %s" $category $where
}
line ""

line "Rows by region (rows: sites free of macros and blockages; fixed: SRAMs and blockages; cells: without taps, end caps and fill)"
line "%-12s %10s %10s %9s %10s %7s %10s %8s %8s %9s" region "area um2" "fixed um2" "no rows" "rows um2" "% die" "cells um2" density "taps um2" "fill um2"
set totals {0.0 0.0 0.0}
foreach category $shown {
  set rows_here [dict get $row_area $category]
  set cells_here [dict get $cell_area $category]
  set whole [dict get $category_area $category]
  set fixed [dict get $fixed_area $category]
  set bare [expr {$whole - $fixed - $rows_here}]
  set totals [lmap total $totals value [list $whole $fixed $bare] { expr {$total + $value} }]
  set density [expr {$rows_here > 0 ? [format "%.1f%%" [expr {100.0 * $cells_here / $rows_here}]] : "-"}]
  line "%-12s %10.2f %10.2f %9.2f %10.2f %7.2f %10.2f %8s %8.2f %9.2f" $category $whole $fixed $bare $rows_here [percent $rows_here] \
    $cells_here $density [dict get $tap_area $category] [dict get $fill_area $category]
}
set free_total [expr {$free_in_regions + $free_outside}]
line "%-12s %10.2f %10.2f %9.2f %10.2f %7.2f %10.2f %8s %8.2f %9.2f" total {*}$totals $free_total [percent $free_total] $cell_total \
  [format "%.1f%%" [expr {$free_total > 0 ? 100.0 * $cell_total / $free_total : 0}]] $tap_total $fill_total
if {$unplaced} {
  line "%d cells are not placed and are left out" $unplaced
}
line ""

line "Cell area by unit and region (um2)"
set header [format "%-14s" unit]
foreach category $shown {
  append header [format " %10s" [string range $category 0 9]]
}
line "%s %10s" $header total
foreach unit $unit_list {
  if {![dict exists $unit_area $unit]} continue
  set text [format "%-14s" $unit]
  set total 0.0
  foreach category $shown {
    set share [area_of $unit_area $unit $category]
    set total [expr {$total + $share}]
    append text [format " %10.2f" $share]
  }
  line "%s %10.2f" $text $total
}
set text [format "%-14s" total]
foreach category $shown {
  append text [format " %10.2f" [dict get $cell_area $category]]
}
line "%s %10.2f" $text $cell_total
line ""

# the partition of the core, each part found on its own
set parts [list SRAMs [expr {[boxes_area $sram_boxes] / $um2}] "SRAM halos" $halo_total "placement blockages" $blockage_total \
  "rows in guide regions" $free_in_regions "rows outside regions" $free_outside "core without rows" $rowless_area]
line "Core partition"
line "%-22s %12s %8s %8s" part "area um2" "% die" "% core"
set sum 0.0
foreach {part area} $parts {
  set sum [expr {$sum + $area}]
  line "%-22s %12.2f %8.2f %8.2f" $part $area [percent $area] [expr {100.0 * $area / $core_area}]
}
line "%-22s %12.2f %8.2f %8.2f" sum $sum [percent $sum] [expr {100.0 * $sum / $core_area}]
set mismatch [expr {100.0 * abs($sum - $core_area) / $core_area}]
set cell_sum 0.0
foreach category $categories {
  set cell_sum [expr {$cell_sum + [dict get $cell_area $category]}]
}
set cell_mismatch [expr {$cell_total > 0 ? 100.0 * abs($cell_sum - $cell_total) / $cell_total : 0.0}]
set consistent [expr {$mismatch <= $tolerance_percent && $cell_mismatch <= $tolerance_percent}]
line "%s core partition: parts add to %.2f um2 against a core of %.2f um2 (%.3f%%); cells by region add to %.2f um2 of %.2f um2 (%.3f%%), limit %.1f%%" \
  [expr {$consistent ? "PASS" : "FAIL"}] $sum $core_area $mismatch $cell_sum $cell_total $cell_mismatch $tolerance_percent
line ""

line "Power straps on M8 and M9 (special wires; they take no placement area)"
line "%-22s %6s %9s %13s %8s %12s %8s" layer straps "width um" "on core um2" "% core" "whole um2" "% die"
set strap_boxes {}
set whole_boxes {}
foreach layer $strap_layers {
  set boxes [lmap strap [dict get $straps $layer] { lindex $strap 0 }]
  set whole [lmap strap [dict get $straps $layer] { lindex $strap 1 }]
  set widths [lsort -unique -real [lmap strap [dict get $straps $layer] { um [lindex $strap 2] }]]
  set area [expr {[union_area $boxes] / $um2}]
  set whole_area [expr {[union_area $whole] / $um2}]
  line "%-22s %6d %9s %13.2f %8.2f %12.2f %8.2f" $layer [llength $boxes] [join [lmap width $widths { format %.3f $width }] /] \
    $area [expr {100.0 * $area / $core_area}] $whole_area [percent $whole_area]
  lappend strap_boxes {*}$boxes
  lappend whole_boxes {*}$whole
}
set area [expr {[union_area $strap_boxes] / $um2}]
set whole_area [expr {[union_area $whole_boxes] / $um2}]
line "%-22s %6s %9s %13.2f %8.2f %12.2f %8.2f" "M8 or M9 (footprint)" "" "" $area [expr {100.0 * $area / $core_area}] $whole_area [percent $whole_area]
line ""

if {$method eq ""} {
  line "Congestion"
  line "congestion: not routed"
} else {
  line "Congestion from the %s: wire length on each layer in the area / (tracks x length), %%" $method
  line "capacity leaves out the tracks over SRAM obstructions; power rails and straps are not taken off it"
  set header [format "%-12s %-38s" area "box um"]
  foreach layer $route_layers {
    append header [format " %7s" $layer]
  }
  line "%s" $header
  dict for {name boxes} $use_areas {
    set text [format "%-12s %-38s" $name [box_text [lindex $boxes 0]]]
    foreach layer $route_layers {
      set capacity [dict get $track_length $layer $name]
      append text [format " %7s" [expr {$capacity > 0 ? [format "%.1f" [expr {100.0 * [dict get $wire_use $layer $name] / $capacity}]] : "-"}]]
    }
    line "%s" $text
  }
}
line ""

# what holds each region to its size
proc side_of {object box} {
  lassign $object ox1 oy1 ox2 oy2
  lassign $box x1 y1 x2 y2
  set reach [expr {round(1.0 * $::dbu)}]
  if {[llength [overlap $object $box]]} { return inside }
  set across_x [expr {$ox1 < $x2 && $ox2 > $x1}]
  set across_y [expr {$oy1 < $y2 && $oy2 > $y1}]
  if {$across_x && $oy2 <= $y1 && $y1 - $oy2 <= $reach} { return south }
  if {$across_x && $oy1 >= $y2 && $oy1 - $y2 <= $reach} { return north }
  if {$across_y && $ox2 <= $x1 && $x1 - $ox2 <= $reach} { return west }
  if {$across_y && $ox1 >= $x2 && $ox1 - $x2 <= $reach} { return east }
  return ""
}

line "What holds each region to its size (rows needed at %.0f%% density against rows available)" [expr {100 * $target_density}]
foreach category $shown {
  if {[dict exists $regions $category]} {
    set boxes [dict get $regions $category]
  } elseif {[dict exists $use_areas $category]} {
    set boxes [dict get $use_areas $category]
  } elseif {$category eq "edge room"} {
    set boxes [dict get $zones $category]
  } else {
    set boxes {}
  }
  set rows_here [dict get $row_area $category]
  set cells_here [dict get $cell_area $category]
  set needed [expr {$cells_here / $target_density}]
  set whole [dict get $category_area $category]
  set fixed [dict get $fixed_area $category]
  set text [format "%-12s %.0f um2 = rows %.0f + fixed %.0f + no rows %.0f; cells %.0f um2" $category $whole $rows_here $fixed \
    [expr {$whole - $fixed - $rows_here}] $cells_here]
  if {$rows_here > 0} {
    append text [format " (%.1f%%), at %.0f%% they need %.0f um2 of rows (%.0f%%, %+.0f um2)" \
      [expr {100.0 * $cells_here / $rows_here}] [expr {100 * $target_density}] $needed [expr {100.0 * $needed / $rows_here}] [expr {$needed - $rows_here}]]
  }
  set notes {}
  foreach box $boxes {
    foreach object $fixed_objects {
      lassign $object kind name object_box
      set side [side_of $object_box $box]
      if {$side eq ""} continue
      if {$kind eq "blockage"} {
        set label "$name blockage"
      } else {
        set label $kind
      }
      dict lappend notes $side $label
    }
    foreach {other other_boxes} $regions {
      if {$other eq $category} continue
      foreach other_box $other_boxes {
        set side [side_of $other_box $box]
        if {$side ne "" && $side ne "inside"} {
          dict lappend notes $side "region $other"
        }
      }
    }
    lassign $box x1 y1 x2 y2
    foreach {edge gap} [list west [expr {$x1 - $core_x1}] east [expr {$core_x2 - $x2}] south [expr {$y1 - $core_y1}] north [expr {$core_y2 - $y2}]] {
      if {$gap >= 0 && $gap <= $room + $slack} {
        dict lappend notes $edge "core edge"
      }
    }
  }
  set fixed {}
  foreach side {inside south north west east} {
    if {![dict exists $notes $side]} continue
    set labels {}
    foreach label [lsort -unique [dict get $notes $side]] {
      set count [llength [lsearch -all -exact [dict get $notes $side] $label]]
      if {$count > 1 && $label ne "core edge" && ![string match region* $label]} {
        set label "$count x $label"
      }
      lappend labels $label
    }
    lappend fixed "$side: [join $labels {, }]"
  }
  if {[llength $fixed]} {
    append text "; [join $fixed {; }]"
  }
  line "%s" $text
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$consistent} {
  puts [format "FAIL area_use: the core partition adds to %.2f um2 against %.2f um2 (%.3f%%), cells to %.2f of %.2f um2 (%.3f%%)" \
    $sum $core_area $mismatch $cell_sum $cell_total $cell_mismatch]
  exit 1
}
puts "PASS area_use: $report_file"
