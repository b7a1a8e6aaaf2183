# holds the floorplan and placement to the plan's targets; CHECK_STAGE is floorplan or place
set platform_dir $::env(PLATFORM_DIR)
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
# CHECK_PLAN compact holds the layout to the floorplan of release 1.5 instead
set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "base"}]
set failures 0
if {$plan ni {base compact}} {
  puts "FAIL plan: no expectations for CHECK_PLAN $plan"
  exit 1
}

proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# each check runs on its own, and one that can't run fails
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $item "could not run: $message"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results/$stage.def
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The compact floorplan's places, in um, from the die area limit and the floorplan's own rules, so
# that a layout built from a wrong die or a changed rule does not set its own expectations.
proc m4_track {y direction} {
  set steps [expr {$y / 0.048}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * 0.048}]
}
proc compact_plan {} {
  if {[info exists ::compact]} { return $::compact }
  set limits [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/vber_compact.limits.toml"}]
  set channel [open $limits]
  set text [read $channel]
  close $channel
  set area_limit ""
  set figure ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[} $line]} { set figure "" }
    regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure
    if {$figure eq "die_area_um2" && [regexp {^\s*max\s*=\s*([0-9.]+)\s*$} $line -> area_limit]} break
  }
  if {$area_limit eq ""} { error "no die_area_um2 goal with a max in $limits" }

  # the largest 2:1 die on whole rows and sites, with a margin of four rows
  set site 0.054
  set row 0.27
  set margin [expr {4 * $row}]
  set rows [expr {int(floor((sqrt($area_limit / 2.0) - 2 * $margin) / $row))}]
  set core_height [expr {$rows * $row}]
  set die_height [expr {$core_height + 2 * $margin}]
  set sites [expr {int(floor(($area_limit / $die_height - 2 * $margin) / $site))}]
  set core_width [expr {$sites * $site}]
  set die_width [expr {$core_width + 2 * $margin}]
  set core_right [expr {$margin + $core_width}]
  set core_top [expr {$margin + $core_height}]

  # M9 straps of 2 um every 3 um, centred on the die; pairs every 13 strap steps put each pin edge
  # 0.22 um past a gap's centre, and the row starts at least 3 um into the core
  set strap_count [expr {int(floor(($die_width - 2.0) / 3.0)) + 1}]
  set strap_first [expr {($die_width - ($strap_count - 1) * 3.0) / 2.0}]
  set sample_width 16.72
  set pin_channel [expr {13 * 3.0 - 2 * $sample_width}]
  set edge_phase [expr {$strap_first + 1.5 + 0.22 - $sample_width}]
  set row_west [expr {$edge_phase + ceil(($margin + 3.0 - $edge_phase) / 3.0) * 3.0}]
  set row_x [expr {round($row_west / $site) * $site}]
  set sample_x {}
  for {set index 0} {$index < 10} {incr index} {
    lappend sample_x [expr {$row_x + $index * $sample_width + (($index + 1) / 2) * $pin_channel}]
  }
  set row_end [expr {$row_x + 10 * $sample_width + 5 * $pin_channel}]

  # lane 0's histogram SRAM at the band's west end past 14.5 um of rows and its halo, up to the core's
  # north edge; lanes 1 to 3 down the east edge, 2 um apart, lane 3 at the bottom
  set lane0_x [expr {ceil(($margin + 14.5 + 2.0) / $site) * $site}]
  set east_x [expr {floor(($core_right - 8.36) / $site) * $site}]
  set top_y [m4_track [expr {$core_top - 42.0}] down]
  set hist_places [list \
    [list $lane0_x $top_y MY] \
    [list $east_x $top_y R0] \
    [list $east_x [m4_track [expr {$top_y - 42.0 - 2.0}] down] R0] \
    [list $east_x [m4_track $margin up] R0]]

  set ::compact [dict create area_limit $area_limit die [list $die_width $die_height] \
    core [list $margin $margin $core_right $core_top] strap_first $strap_first strap_count $strap_count \
    pin_channel $pin_channel west_strip [expr {$row_x - $margin}] sample_x $sample_x row_end $row_end \
    hist_places $hist_places]
  return $::compact
}

set sample_rams {}
set hist_rams {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend sample_rams $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend hist_rams $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

# starting utilization: cells after scan insertion and macros over the core, taps and end caps aside
if {$stage eq "floorplan"} {
  check utilization {
    set area 0.0
    foreach inst [concat $cells $sample_rams $hist_rams] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    if {$plan eq "compact"} {
      # The die is set by the area limit, so the starting utilization follows from it; the plan gives
      # 69.3%. The aspect is the die's, which the limit bounds.
      set expected [compact_plan]
      report [expr {abs($utilization - 69.3) <= 0.5}] utilization [format "%.2f%% of %.0f um2 (69.3%% planned)" $utilization $core_area]
      lassign [dict get $expected die] die_width die_height
      set ratio [expr {double([$die dx]) / [$die dy]}]
      set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
      set bad {}
      foreach side {xMin yMin xMax yMax} value [list 0 0 $die_width $die_height] {
        if {abs([$die $side] - round($value * $dbu)) > 1} { lappend bad [format "die %s at %.3f um where %.3f is planned" $side [um [$die $side]] $value] }
      }
      foreach side {xMin yMin xMax yMax} value [dict get $expected core] {
        if {abs([$core $side] - round($value * $dbu)) > 1} { lappend bad [format "core %s at %.3f um where %.3f is planned" $side [um [$core $side]] $value] }
      }
      report [expr {![llength $bad] && $die_area <= [dict get $expected area_limit] && abs($ratio - 2.0) <= 0.02}] outline \
        [format "die %.3f x %.3f um, %.1f um2 of %s allowed, aspect %.3f (planned %.3f x %.3f um, 2:1); %s" \
        [um [$die dx]] [um [$die dy]] $die_area [dict get $expected area_limit] $ratio $die_width $die_height [join $bad {, }]]
    } else {
      set ratio [expr {double([$core dx]) / [$core dy]}]
      report [expr {abs($utilization - 62.0) <= 0.5}] utilization [format "%.2f%% of %.0f um2 (62%% planned)" $utilization $core_area]
      report [expr {abs($ratio - 2.0) <= 0.02}] outline [format "core %.2f x %.2f um, aspect %.3f (2:1 planned)" [um [$core dx]] [um [$core dy]] $ratio]
    }
  }
  check scan_swap {
    set plain 0
    foreach inst $cells {
      if {[string match DFFH* [[$inst getMaster] getName]]} { incr plain }
    }
    report [expr {$plain == 0}] scan_swap "$plain flops without a scan twin"
  }
}

# macros: R0 or MY only; sample SRAMs in one row on the south core edge, in facing pairs MY then R0
check macro_orientation {
  set wrong {}
  foreach inst [concat $sample_rams $hist_rams] {
    if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[plain_name $inst] [$inst getOrient]" }
  }
  report [expr {![llength $wrong]}] macro_orientation "[llength [concat $sample_rams $hist_rams]] macros, wrong: [join $wrong {, }]"
}
check sample_row {
  set row [lsort -integer -index 0 [lmap inst $sample_rams { list [lindex [$inst getLocation] 0] $inst }]]
  set bad {}
  set index 0
  foreach entry $row {
    set inst [lindex $entry 1]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    # the row may sit up to one M4 pitch above the edge, where its pins meet the M4 tracks
    set lift [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    if {$lift < 0 || $lift > 0.048} { lappend bad [format "%s %.3f um off the south core edge" [plain_name $inst] $lift] }
    if {[$inst getOrient] ne $expected} { lappend bad "[plain_name $inst] [$inst getOrient] where $expected faces its pair" }
    incr index
  }
  if {$plan eq "compact"} {
    # places from the plan, and each pin edge in a gap between the M9 straps of the plan and, once
    # the grid is drawn, of the layout
    set expected [compact_plan]
    set straps {}
    foreach net {VDD VSS} {
      set supply [$block findNet $net]
      if {$supply eq "NULL"} continue
      foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
    }
    if {$stage eq "place" && ![llength $straps]} { lappend bad "no M9 straps" }
    set strap_first [dict get $expected strap_first]
    set strap_last [expr {[dict get $expected strap_count] - 1}]
    set clearances {}
    set channels {}
    set last_edge ""
    foreach entry $row planned_x [dict get $expected sample_x] {
      if {$entry eq "" || $planned_x eq ""} continue
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      if {abs([$box xMin] - round($planned_x * $dbu)) > 1} {
        lappend bad [format "%s at x %.3f um where %.3f is planned" [plain_name $inst] [um [$box xMin]] $planned_x]
      }
      if {[$inst getOrient] eq "R0"} {
        set pin_edge [$box xMin]
        if {$last_edge ne ""} { lappend channels [format %.2f [um [expr {$pin_edge - $last_edge}]]] }
      } else {
        set pin_edge [$box xMax]
        set last_edge $pin_edge
      }
      set strap [expr {min(max(round(([um $pin_edge] - $strap_first) / 3.0), 0), $strap_last)}]
      set clearance [expr {abs([um $pin_edge] - ($strap_first + 3.0 * $strap)) - 1.0}]
      lappend clearances $clearance
      if {$clearance <= 0} { lappend bad [format "pin edge of %s at x %.3f um under a planned M9 strap" [plain_name $inst] [um $pin_edge]] }
      foreach strap_box $straps {
        lassign $strap_box x1 y1 x2 y2
        if {$x1 <= $pin_edge && $pin_edge <= $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
          lappend bad [format "pin edge of %s at x %.3f um under the M9 strap at %.3f um" [plain_name $inst] [um $pin_edge] [um [expr {($x1 + $x2) / 2}]]]
          break
        }
      }
    }
    set west_strip [expr {[llength $row] ? [um [expr {[[[lindex $row 0 1] getBBox] xMin] - [$core xMin]}]] : 0.0}]
    set least [expr {[llength $clearances] ? [tcl::mathfunc::min {*}$clearances] : 0.0}]
    report [expr {[llength $row] == 10 && ![llength $bad]}] sample_row [format \
      "%d SRAMs, west strip %.3f um (%.3f planned), channels %s um (%.2f planned), pin edges %.2f um or more from the M9 straps; %s" \
      [llength $row] $west_strip [dict get $expected west_strip] [lsort -unique $channels] [dict get $expected pin_channel] $least [join $bad {, }]]
  } else {
    report [expr {[llength $row] == 10 && ![llength $bad]}] sample_row "[llength $row] SRAMs; [join $bad {, }]"
  }
}
check lane_rams {
  set bad {}
  foreach inst $hist_rams {
    set box [$inst getBBox]
    set region ""
    regexp {g_lane\[([0-9]+)\]} [plain_name $inst] -> lane
    set home [$block findRegion "lane_$lane"]
    if {$home eq "NULL"} {
      lappend bad "no region lane_$lane"
      continue
    }
    if {$plan eq "compact"} {
      # Lane 1's SRAM stands in the north-east corner, outside its lane's region, and lane 0's and
      # lane 2's cross their regions' edges, so each is held to its planned place instead.
      set planned [lindex [dict get [compact_plan] hist_places] $lane]
      if {$planned eq ""} {
        lappend bad "[plain_name $inst] has no planned place"
        continue
      }
      lassign $planned x y orient
      if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1 || [$inst getOrient] ne $orient} {
        lappend bad [format "%s at (%.3f, %.3f) %s where (%.3f, %.3f) %s is planned" [plain_name $inst] \
          [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $x $y $orient]
      }
      continue
    }
    set inside 0
    foreach region_box [$home getBoundaries] {
      if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} { set inside 1 }
    }
    if {!$inside} { lappend bad "[plain_name $inst] outside lane_$lane" }
  }
  if {$plan eq "compact"} {
    report [expr {[llength $hist_rams] == 4 && ![llength $bad]}] lane_rams \
      "[llength $hist_rams] histogram SRAMs, lane 0's MY at the band's west end, lanes 1 to 3 R0 down the east edge; [join $bad {, }]"
  } else {
    report [expr {[llength $hist_rams] >= 2 && ![llength $bad]}] lane_rams "[llength $hist_rams] histogram SRAMs; [join $bad {, }]"
  }
}

# keep-outs: the west strip and the pin channels are either 14 um wide or under a hard blockage, with no rows or cells
check keep_outs {
  set row [lsort -integer -index 0 [lmap inst $sample_rams { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
  set gaps {}
  set bottoms {}
  set left [$core xMin]
  foreach entry $row {
    lassign $entry x1 x2 bottom top
    if {$x1 > $left} {
      lappend gaps [list $left [$core yMin] $x1 $top]
      lappend bottoms $bottom
    }
    set left $x2
  }
  set narrow 0
  set bad {}
  foreach gap $gaps bottom $bottoms {
    lassign $gap x1 y1 x2 y2
    if {[um [expr {$x2 - $x1}]] >= 14.0} continue
    incr narrow
    # the blockage reaches down to the SRAMs' lower edge; the rows check below sees the sliver under it
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $bottom && [$box yMax] >= $y2} { set covered 1 }
    }
    if {!$covered} { lappend bad [format "gap at x %.2f um has no hard blockage" [um $x1]] }
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $gap]} {
        lappend bad [format "row [$site_row getName] in the gap at x %.2f um" [um $x1]]
        break
      }
    }
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $gap]} {
        lappend bad "[plain_name $inst] in the gap"
        break
      }
    }
  }
  report [expr {[llength $gaps] == 6 && ![llength $bad]}] keep_outs "[llength $gaps] strips and channels, $narrow under 14 um; [join $bad {, }]"
}

# pin sides
proc pin_places {pattern} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend places [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}
proc pin_edge {x y} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  lassign [lindex [lsort -integer -index 1 $gaps] 0] edge gap
  return [expr {$gap <= 2 * $::dbu ? $edge : "inside"}]
}
proc pins_on {item patterns edge {low {}} {high {}}} {
  set count 0
  set bad {}
  foreach pattern $patterns {
    foreach place [pin_places $pattern] {
      lassign $place name x y
      incr count
      set along [expr {$edge in {west east} ? $y : $x}]
      if {[pin_edge $x $y] ne $edge || ($low ne {} && $along < $low) || ($high ne {} && $along > $high)} {
        lappend bad $name
      }
    }
  }
  report [expr {$count > 0 && ![llength $bad]}] $item "$count pins on the $edge edge; wrong: [lrange $bad 0 5]"
}

check pins {
  set lane_regions [lmap region [$block getRegions] { if {[string match lane_* [$region getName]]} { lindex [$region getBoundaries] 0 } else continue }]
  set lanes_west [tcl::mathfunc::min {*}[lmap box $lane_regions { $box xMin }]]
  set lanes_east [tcl::mathfunc::max {*}[lmap box $lane_regions { $box xMax }]]
  set lanes_middle [expr {($lanes_west + $lanes_east) / 2}]
  set row_top [tcl::mathfunc::max {*}[lmap inst $sample_rams { [$inst getBBox] yMax }]]

  # clocks lowest on the west edge, core_clk first, core_rst_n beside them
  set west [lsort -integer -index 2 [lmap place [pin_places *] { if {[pin_edge {*}[lrange $place 1 2]] eq "west"} { set place } else continue }]]
  set lowest [lmap place [lrange $west 0 2] { lindex $place 0 }]
  report [expr {$lowest eq {core_clk fab_clk core_rst_n}}] clock_pins "lowest on the west edge: $lowest"

  pins_on sample_pins {smp_*} west $row_top
  if {$plan eq "compact"} {
    # The result pins stand over the corner of lane 1 and the column, where the sample row ends, and
    # the AHB group over the column's top, which holds the registers.
    set row_end [expr {round([dict get [compact_plan] row_end] * $dbu)}]
    pins_on result_pins {res_*} north [expr {$row_end - 50 * $dbu}] [expr {$row_end + 50 * $dbu}]
    pins_on ahb_pins {ahb_* irq fab_rst_n} north $row_end
  } else {
    pins_on result_pins {res_*} north [expr {$lanes_middle - 50 * $dbu}] [expr {$lanes_middle + 50 * $dbu}]
    pins_on ahb_pins {ahb_* irq fab_rst_n} north [expr {($lanes_middle + $lanes_east) / 2}]
  }
  pins_on scan_pins {scan_*} east
}

# routing layers of the flow: signals on M2 to M7 (M1 inside cells), supply straps on M8 and M9, M1 rails
check routing_layers {
  set setup [read [open flow/setup.tcl]]
  set signal [regexp -inline {set_routing_layers -signal (M[0-9])-(M[0-9])} $setup]
  set clock [regexp -inline {\-clock (M[0-9])-(M[0-9])} $setup]
  set ok [expr {[lindex $signal 2] ne "" && [string range [lindex $signal 2] 1 end] <= 7 && [string range [lindex $clock 2] 1 end] <= 7}]
  report $ok signal_layers "flow routes signals on [lrange $signal 1 2] and clocks on [lrange $clock 1 2]"

  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set high [lmap layer [dict keys $pin_layers] { if {[string range $layer 1 end] > 7 && [dict get $pin_layers $layer] > 0} { set layer } else continue }]
  set signal_pins [dict filter $pin_layers script {layer count} { expr {[string range $layer 1 end] <= 7} }]
  report [expr {[dict size $signal_pins] > 0}] pin_layers "port shapes by layer: $pin_layers"

  # pads of the via stacks, under 2 um, may lie on the layers between, and the SRAMs' M5 straps within their halo
  set strays {}
  set halo [expr {round(2 * $dbu)}]
  set macro_boxes [lmap inst [concat $sample_rams $hist_rams] { $inst getBBox }]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M8 M9}} continue
        if {max([$box getDX], [$box getDY]) < 2 * $dbu} continue
        set over_macro 0
        foreach macro $macro_boxes {
          if {$layer eq "M5" && [$box xMin] >= [$macro xMin] - $halo && [$box xMax] <= [$macro xMax] + $halo && [$box yMin] >= [$macro yMin] - $halo && [$box yMax] <= [$macro yMax] + $halo} { set over_macro 1 }
        }
        if {!$over_macro} { lappend strays "$net $layer" }
      }
    }
  }
  report [expr {![llength $strays]}] supply_layers "straps on M1, M8 and M9, with M5 only over the SRAMs; others: [lrange [lsort -unique $strays] 0 5]"
}

# scan chains: at most 1,500 flops, one clock each, no end on a synchronizer's first stage
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$other getInst] findITerm $pin]
          if {$input ne "NULL"} { set next [$input getNet]; break }
        }
      }
    }
    set net $next
  }
  return ""
}
# the loads of a net, through buffers and inverters that repair or port buffering put in
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
if {$stage eq "place"} {
  check scan_chains {
    set on_chains 0
    set bad {}
    set lengths {}
    foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { if {[string match scan_in* [$b getName]]} { $b getName } else continue }]] {
      set net [[$block findBTerm $bterm] getNet]
      set length 0
      set clocks {}
      set last ""
      while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [loads_through_buffers $net] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set inst [$iterm getInst]
            incr length
            dict set clocks [clock_root [$inst findITerm CLK]] 1
            set last $inst
            set next [[$inst findITerm QN] getNet]
          }
        }
        if {$next eq $net || $length > 20000} break
        set net $next
      }
      lappend lengths $length
      incr on_chains $length
      if {$length == 0 || $length > 1500} { lappend bad "$bterm has $length flops" }
      if {[dict size $clocks] != 1} { lappend bad "$bterm crosses [dict keys $clocks]" }
      # a first stage takes its data from a flop of the other clock and feeds only the second stage
      set feeds [lmap iterm [loads_through_buffers [[$last findITerm QN] getNet]] { if {[[$iterm getMTerm] getName] ne "SI"} { set iterm } else continue }]
      set single [expr {[llength $feeds] == 1 && [[lindex $feeds 0] getMTerm] ne "NULL" && [[[lindex $feeds 0] getMTerm] getName] eq "D"}]
      if {$last ne "" && $single} {
        set data [[$last findITerm D] getNet]
        for {set depth 0} {$depth < 4 && $data ne "NULL"} {incr depth} {
          set source ""
          foreach iterm [$data getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
          if {$source eq ""} break
          set master [[$source getMaster] getName]
          if {[string match SDFH* $master] || [string match DFF* $master]} {
            if {[clock_root [$source findITerm CLK]] ne [dict keys $clocks]} { lappend bad "$bterm ends on the first stage [plain_name $last]" }
            break
          }
          if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} break
          set data [[$source findITerm A] getNet]
        }
      }
    }
    set flops [llength [lmap inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]]
    report [expr {[llength $lengths] == 16 && $on_chains == $flops && ![llength $bad]}] scan_chains "lengths $lengths, $on_chains of $flops scan flops; [join [lrange $bad 0 5] {, }]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures FAILED on $stage"
  exit 1
}
puts "check_floorplan: all passed on $stage"
exit 0
