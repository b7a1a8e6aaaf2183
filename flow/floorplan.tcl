source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# area after scan insertion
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

# core at 62% starting utilization, 2:1 with the long side east-west
set margin [expr {4 * $row_height}]
if {[info exists ::env(FLOW_FOOTPRINT)]} {
  # A footprint DEF gives the die of a released layout, whose abstract this one must match.
  set footprint [read [set channel [open $::env(FLOW_FOOTPRINT)]]]
  close $channel
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $footprint -> die_x die_y] ||
      ![regexp {UNITS DISTANCE MICRONS (\d+)} $footprint -> footprint_dbu]} {
    error "floorplan: no die area in $::env(FLOW_FOOTPRINT)"
  }
  set die_width [expr {double($die_x) / $footprint_dbu}]
  set die_height [expr {double($die_y) / $footprint_dbu}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
} else {
  set utilization 0.62
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_layers

# The SRAM pins lie on M4 at 0.048 um steps from the macro's origin, on the M4 tracks only when the
# origin's y is a whole number of track pitches: off by half a pitch, the router found no access to any pin.
set m4_pitch 0.048
proc on_m4_tracks {y direction} {
  set steps [expr {$y / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $::m4_pitch}]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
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
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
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

# sample SRAM row along the south edge, in facing pairs that share a pin channel
set sample_rams [instances_of fakeram_256x128]
set sample_width 16.72
set sample_height 84.0
set west_strip 10.0
set pin_channel 12.0
# the first macro sits on the site grid, and the others follow at exact offsets so back-to-back pairs abut
set x [expr {round(($margin + $west_strip) / $site_width) * $site_width}]
set row_bottom [on_m4_tracks $margin up]
set row_top [expr {$row_bottom + $sample_height}]
blockage $margin $row_bottom $x $row_top
foreach {first second} $sample_rams {
  place_fixed $first $x $row_bottom MY
  set x [expr {$x + $sample_width}]
  blockage $x $row_bottom [expr {$x + $pin_channel}] $row_top
  set x [expr {$x + $pin_channel}]
  place_fixed $second $x $row_bottom R0
  set x [expr {$x + $sample_width}]
}
set row_end $x
puts [format "floorplan: sample SRAM row ends at x = %.2f um" $row_end]

# lane guide regions in the north band, from the west edge, with each lane's histogram SRAM at its north-east corner
set hist_rams [instances_of fakeram7_256x32]
set lane_count [llength $hist_rams]
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[string match g_lane* [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set hist_width 8.36
set hist_height 42.0
set band_bottom [expr {$row_top + 8.0}]
set core_top [expr {$margin + $core_height}]
# Regions stay clear of the west and north edges, so that port buffers and port registers can sit beside their pins.
set edge_room 3.0
set region_top [expr {$core_top - $edge_room}]
set band_height [expr {$region_top - $band_bottom}]
# The lanes need over 70% of the band west of the SRAM row's end, so they take the upper east end as well.
set lane_width [expr {($core_width - $edge_room) / $lane_count}]
set lane_density [expr {$lane_area / $lane_count / ($lane_width * $band_height - $hist_width * $hist_height)}]
puts [format "floorplan: %d lanes of %.0f um2 cells, regions %.2f x %.2f um at %.0f%% density" \
  $lane_count [expr {$lane_area / $lane_count}] $lane_width $band_height [expr {100 * $lane_density}]]
set lane 0
foreach ram $hist_rams {
  set left [expr {$margin + $edge_room + $lane * $lane_width}]
  set right [expr {$left + $lane_width}]
  place_fixed $ram [expr {floor(($right - $hist_width) / $site_width) * $site_width}] [on_m4_tracks [expr {$region_top - $hist_height}] down] R0
  # the lane's input registers of the broadcast stand in the lane, so that the hop from the root crosses the die
  set patterns [list "g_lane\\\[$lane\\\].*"]
  foreach name {valid ref first last} {
    lappend patterns "u_broadcast.lane_$name\\\[$lane\\\]*"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend patterns "u_broadcast.lane_sample\\\[$bit\\\]*"
  }
  add_region lane_$lane [list $left $band_bottom $right $region_top] $patterns
  incr lane
}

# The buffer, broadcast root and campaign control take the band between the SRAM row and the lanes,
# where the write bus and the read half buses run; left free, the placer drew them to the east end.
add_region root [list [expr {$margin + $edge_room}] $row_top $row_end $band_bottom] {u_buffer.* u_broadcast.* u_control.*}

# The core reset's asynchronous pair stands in the west edge room nearest its pin. Placed freely it
# went to the east end, 250 um from core_rst_n, and its recovery path missed by 18 ps.
add_region core_reset [list $margin $row_top [expr {$margin + $edge_room}] [expr {$row_top + 8.0}]] {u_core_reset.u_*}

# rows, taps and the end caps; pieces under 14 um have no tap and are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# pins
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

set lanes_middle [expr {$margin + $edge_room + $lane_count * $lane_width / 2}]
set_io_pin_constraint -pin_names {core_clk fab_clk core_rst_n} -region [edge_range left 1 6]
set_io_pin_constraint -pin_names {core_clk fab_clk core_rst_n} -order -group
set_io_pin_constraint -pin_names [port_names {smp_*}] -region [edge_range left [expr {$row_top + 2}] [expr {$die_height - 2}]]
set_io_pin_constraint -pin_names [port_names {res_*}] -region [edge_range top [expr {$lanes_middle - 40}] [expr {$lanes_middle + 40}]]
set_io_pin_constraint -pin_names [port_names {ahb_* irq fab_rst_n}] -region [edge_range top [expr {$row_end + 2}] [expr {$die_width - 2}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [edge_range right 2 [expr {$die_height - 2}]]
if {[info exists footprint]} {
  # every signal pin where the footprint has it, with its layer and shape
  set pin_count 0
  foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $footprint] {
    set scale [expr {1.0 / $footprint_dbu}]
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) * $scale}] [expr {($y + ($y1 + $y2) / 2.0) * $scale}]] \
      -pin_size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
    incr pin_count
  }
  if {$pin_count != [llength [$block getBTerms]]} {
    error "floorplan: the footprint places $pin_count pins of [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $pin_count pins from $::env(FLOW_FOOTPRINT)"
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

swap_scan_flops

write_db $results/floorplan.odb
write_def $results/floorplan.def
