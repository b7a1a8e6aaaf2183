source flow/setup.tcl
source flow/scan.tcl
source flow/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [design_areas] cell_area macro_area

# the largest 2:1 die within the area limit, on whole rows and sites
set die_area_limit $::env(FLOW_DIE_AREA)
set margin [expr {4 * $row_height}]
set rows [expr {int(floor((sqrt($die_area_limit / 2.0) - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(floor(($die_area_limit / $die_height - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
if {$die_width * $die_height > $die_area_limit} {
  error "floorplan: die of [expr {$die_width * $die_height}] um2 over the limit of $die_area_limit um2"
}
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_layers

set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set west_strip [expr {[info exists ::env(FLOW_WEST_STRIP)] ? $::env(FLOW_WEST_STRIP) : 4.0}]
set pin_channel [expr {[info exists ::env(FLOW_PIN_CHANNEL)] ? $::env(FLOW_PIN_CHANNEL) : 6.0}]
lassign [place_sample_row $west_strip $pin_channel] row_end row_top

# Two lanes take the band over the SRAM row and two the column east of it, each region sized for
# the same density. The band's west end is left to the buffer and campaign control, beside the
# sample pins.
set hist_rams [instances_of fakeram7_256x32]
set lane_count [llength $hist_rams]
if {$lane_count != 4} {
  error "floorplan: the compact floorplan places four lanes, not $lane_count"
}
set lane_area [expr {[lane_cell_area] / $lane_count}]
set hist_width 8.36
set hist_height 42.0
set hist_area [expr {$hist_width * $hist_height}]
set lane_density [expr {[info exists ::env(FLOW_LANE_DENSITY)] ? $::env(FLOW_LANE_DENSITY) : 0.60}]
set region_area [expr {$lane_area / $lane_density + $hist_area}]
set edge_room 3.0
set root_band 8.0
set band_bottom [expr {$row_top + $root_band}]
set region_top [expr {$core_top - $edge_room}]
set band_height [expr {$region_top - $band_bottom}]
set band_lane_width [expr {$region_area / $band_height}]
set band_west [expr {$row_end - 2 * $band_lane_width}]
set column_width [expr {$core_right - $row_end}]
set column_lane_height [expr {$region_area / $column_width}]
puts [format "floorplan: lanes of %.0f um2 cells at %.0f%%: band regions %.2f x %.2f um from x = %.2f, column regions %.2f x %.2f um" \
  $lane_area [expr {100 * $lane_density}] $band_lane_width $band_height $band_west $column_width $column_lane_height]
if {$band_west < $margin + $edge_room + 10.0} {
  error "floorplan: the band lanes leave no room at the west end"
}

set lane_boxes [list \
  [list $band_west $band_bottom [expr {$band_west + $band_lane_width}] $region_top] \
  [list [expr {$band_west + $band_lane_width}] $band_bottom $row_end $region_top] \
  [list $row_end [expr {$margin + $column_lane_height}] $core_right [expr {$margin + 2 * $column_lane_height}]] \
  [list $row_end $margin $core_right [expr {$margin + $column_lane_height}]]]
# The band is lower than a histogram SRAM, so the band lanes' SRAMs stand at the west end of their
# lanes up to the core's north edge, facing east; at the east end of lane 1 the SRAM walled the root
# band and the band lanes off from the column, and global routing overflowed beside it.
foreach ram $hist_rams box $lane_boxes lane {0 1 2 3} {
  lassign $box left bottom right top
  if {$lane < 2} {
    set hist_x [expr {ceil($left / $site_width) * $site_width}]
    place_fixed $ram $hist_x [on_m4_tracks [expr {$core_top - $hist_height}] down] MY
    set hist_right($lane) [expr {$hist_x + $hist_width}]
  } else {
    place_fixed $ram [expr {floor(($right - $hist_width) / $site_width) * $site_width}] [on_m4_tracks [expr {$top - $hist_height}] down] R0
  }
  add_region lane_$lane [list $box] [lane_patterns $lane]
}

# The buffer, broadcast root and campaign control take the band between the SRAM row and the lanes,
# where the write bus and the read half buses run, and the band's west end.
add_region root [list [list [expr {$margin + $edge_room}] $row_top $row_end $band_bottom] \
  [list [expr {$margin + $edge_room}] $band_bottom $band_west $region_top]] {u_buffer.* u_broadcast.* u_control.*}

# The core reset's asynchronous pair stands in the west edge room nearest its pin. Placed freely it
# went to the east end, 250 um from core_rst_n, and its recovery path missed by 18 ps.
add_region core_reset [list [list $margin $row_top [expr {$margin + $edge_room}] [expr {$row_top + 8.0}]]] {u_core_reset.u_*}

# rows, taps and the end caps; pieces under 14 um have no tap and are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins keep the edges, order, layers and shapes of the footprint. The clock, reset and sample pins
# keep their places on the west edge. The result pins move over lane 1, east of its histogram SRAM,
# the AHB group moves west with the east edge, and the scan pins close up along the shorter east edge.
lassign [read_footprint $::env(FLOW_FOOTPRINT)] old_width old_height footprint_pins
set pin_step 0.096
set ahb_shift [expr {round(($die_width - $old_width) / $pin_step) * $pin_step}]
set result_west [lindex [lsort -real [lmap pin $footprint_pins { expr {[string match res_* [lindex $pin 0]] ? [lindex $pin 2] : 1e9} }]] 0]
set result_shift [expr {max(0.0, ceil(($hist_right(1) + $edge_room - $result_west) / $pin_step) * $pin_step)}]
set placed {}
foreach pin $footprint_pins {
  lassign $pin name layer x y width height
  if {$x < 1.0} {
    set edge west
    set along $y
  } elseif {$x > $old_width - 1.0} {
    set edge east
    set x [expr {$x + $die_width - $old_width}]
    set along [expr {round(($y * $die_height / $old_height - 0.012) / 0.048) * 0.048 + 0.012}]
  } elseif {$y < 1.0} {
    set edge south
    set along $x
  } else {
    set edge north
    set y [expr {$y + $die_height - $old_height}]
    set along [expr {$x + ([string match res_* $name] ? $result_shift : $ahb_shift)}]
  }
  lappend placed [list $edge [lindex $pin [expr {$edge in {west east} ? 3 : 2}]] $name $layer $x $y $width $height $along]
}
# along each edge, in the footprint's order, at least two tracks apart
set last_edge {}
foreach pin [lsort -index 0 [lsort -index 1 -real $placed]] {
  lassign $pin edge old_along name layer x y width height along
  if {$edge eq $last_edge && $along < $last_along + $pin_step - 1e-6} {
    set along [expr {$last_along + $pin_step}]
  }
  set last_edge $edge
  set last_along $along
  set edge_length [expr {$edge in {west east} ? $die_height : $die_width}]
  if {$along < 1.0 || $along > $edge_length - 1.0} {
    error "floorplan: pin $name falls off the $edge edge at $along um"
  }
  if {$edge in {west east}} {
    set y $along
  } else {
    set x $along
  }
  place_pin -pin_name $name -layer $layer -placed_status -location [list $x $y] -pin_size [list $width $height]
}
check_pin_count [llength $footprint_pins] $::env(FLOW_FOOTPRINT)

swap_scan_flops

write_db $results/floorplan.odb
write_def $results/floorplan.def
