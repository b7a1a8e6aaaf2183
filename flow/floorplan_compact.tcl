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
# Sample row with narrow pin channels. Where an M9 strap crosses an SRAM's pin edge, the stack
# from the SRAM's supply stripes stands on the edge and takes the pins' way up, and global routing
# overflowed there (trial c9). A pair every 39 um, 13 strap pitches, with 5.56 um channels puts
# every pin edge in a gap between straps, 0.28 um from the gap's centre. The straps are centred on
# the die as the grid stage centres them.
set strap_step 3.0
set strap_count [expr {int(floor(($die_width - 2.0) / $strap_step)) + 1}]
set strap_first [expr {($die_width - ($strap_count - 1) * $strap_step) / 2.0}]
set sample_width 16.72
set pin_channel [expr {13 * $strap_step - 2 * $sample_width}]
set edge_phase [expr {$strap_first + $strap_step / 2.0 + 0.22 - $sample_width}]
set row_west [expr {$edge_phase + ceil(($margin + 3.0 - $edge_phase) / $strap_step) * $strap_step}]
set west_strip [expr {round($row_west / $site_width) * $site_width - $margin}]
lassign [place_sample_row $west_strip $pin_channel] row_end row_top
puts [format "floorplan: west strip %.3f um, pin channels %.2f um" $west_strip $pin_channel]

# Two lanes take the band over the SRAM row and two the column east of it. A histogram SRAM is
# higher than the band, so one standing in the band walls it off: between the lanes or at the band's
# east end, global routing overflowed beside it (runs/compact.rst). Lane 0's SRAM therefore stands
# at the band's west end, facing east, and lane 1's in the north-east corner of the die, above the
# column lanes' SRAMs on the east edge. The column lanes take the density at which the lanes routed
# in the earlier trials, which leaves the register block and the extrapolator the column's top,
# and the band lanes share the band.
set hist_rams [instances_of fakeram7_256x32]
set lane_count [llength $hist_rams]
if {$lane_count != 4} {
  error "floorplan: the compact floorplan places four lanes, not $lane_count"
}
set lane_area [expr {[lane_cell_area 1] / $lane_count}]
set hist_width 8.36
set hist_height 42.0
set hist_area [expr {$hist_width * $hist_height}]
set column_density 0.63
set edge_room 3.0
set root_band 9.0
set band_west [expr {$margin + $edge_room}]
set band_bottom [expr {$row_top + $root_band}]
set region_top [expr {$core_top - $edge_room}]
set band_height [expr {$region_top - $band_bottom}]
# Rows at least 14 um wide stay free between the west edge and lane 0's SRAM, so that the sample and
# reset pins' buffers and the clock roots stand beside their pins; with the SRAM at the band's west
# end they went to the north-west corner, 127 um from the clock pins.
set west_rows 14.5
set hist_halo 2.0
set lane0_west [expr {ceil(($margin + $west_rows + $hist_halo) / $site_width) * $site_width}]
set band_density [expr {2 * $lane_area / (($row_end - $lane0_west) * $band_height - $hist_area)}]
set band_lane_width [expr {$lane_area / $band_density / $band_height}]
set column_width [expr {$core_right - $row_end}]
set column_lane_height [expr {($lane_area / $column_density + $hist_area) / $column_width}]
puts [format "floorplan: lanes of %.0f um2 cells, band regions %.2f and %.2f x %.2f um at %.0f%%, column regions %.2f x %.2f um at %.0f%%" \
  $lane_area [expr {$band_lane_width + $hist_area / $band_height}] $band_lane_width $band_height [expr {100 * $band_density}] \
  $column_width $column_lane_height [expr {100 * $column_density}]]

set lane_boxes [list \
  [list $lane0_west $band_bottom [expr {$row_end - $band_lane_width}] $region_top] \
  [list [expr {$row_end - $band_lane_width}] $band_bottom $row_end $region_top] \
  [list $row_end [expr {$margin + $column_lane_height}] $core_right [expr {$margin + 2 * $column_lane_height}]] \
  [list $row_end $margin $core_right [expr {$margin + $column_lane_height}]]]
set east_hist_x [expr {floor(($core_right - $hist_width) / $site_width) * $site_width}]
set corner_hist_y [on_m4_tracks [expr {$core_top - $hist_height}] down]
# stacked SRAMs keep the tap halo between them: abutting, a pin at one's edge broke M4 spacing to the other
set hist_gap 2.0
set hist_places [list \
  [list $lane0_west $corner_hist_y MY] \
  [list $east_hist_x $corner_hist_y R0] \
  [list $east_hist_x [on_m4_tracks [expr {$corner_hist_y - $hist_height - $hist_gap}] down] R0] \
  [list $east_hist_x [on_m4_tracks $margin up] R0]]
# Lane 1's SRAM interface and clock gate stand at its SRAM, not in the lane's region 60 um away.
# Its box starts above lane 2's region, since regions must not overlap: lane 2's cells under the
# overlap failed the placement check.
add_region lane_1_sram [list [list [expr {$east_hist_x - $hist_halo - 10.0}] [expr {max($corner_hist_y, $margin + 2 * $column_lane_height)}] \
  [expr {$east_hist_x - $hist_halo}] $region_top]] \
  [list "g_lane\\\[1\\\].u_lane.u_hist.*"]
foreach ram $hist_rams box $lane_boxes place $hist_places lane {0 1 2 3} {
  place_fixed $ram {*}$place
  add_region lane_$lane [list $box] [lane_patterns $lane]
}
if {[on_m4_tracks $margin up] + $hist_height + $hist_gap > $corner_hist_y - $hist_height - $hist_gap} {
  error "floorplan: the column is too low for three histogram SRAMs"
}

# The buffer, broadcast root and campaign control take the band between the SRAM row and the lanes,
# where the write bus and the read half buses run.
add_region root [list [list $band_west $row_top $row_end $band_bottom]] {u_buffer.* u_broadcast.* u_control.*}

# The wires of the channels' pins turn into the root band at the channel mouths, where global routing
# overflowed by a track in several trials; global placement keeps the band's cells out of them.
set sample_boxes [lsort -real -index 0 [lmap ram [instances_of fakeram_256x128] {
  set box [$ram getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
foreach left_ram [lrange $sample_boxes 0 end-1] right_ram [lrange $sample_boxes 1 end] {
  set channel_west [lindex $left_ram 1]
  set channel_east [lindex $right_ram 0]
  if {$channel_east - $channel_west < 1.0} continue
  set mouth [blockage [expr {$channel_west - 2.0}] $row_top [expr {$channel_east + 2.0}] [expr {$row_top + 4.0}]]
  $mouth setSoft
}

# The core reset's asynchronous pair stands in the west edge room nearest its pin. Placed freely it
# went to the east end, 250 um from core_rst_n, and its recovery path missed by 18 ps.
add_region core_reset [list [list $margin $row_top [expr {$margin + $edge_room}] [expr {$row_top + 8.0}]]] {u_core_reset.u_*}

# rows, taps and the end caps; pieces under 14 um have no tap and are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins keep the edges, order, layers and shapes of the footprint. The clock, reset and sample pins
# keep their places on the west edge and the result pins theirs over lane 1, the AHB group moves west
# with the east edge, and the scan pins close up along the shorter east edge.
lassign [read_footprint $::env(FLOW_FOOTPRINT)] old_width old_height footprint_pins
set pin_step 0.096
set ahb_shift [expr {round(($die_width - $old_width) / $pin_step) * $pin_step}]
set result_east [expr {[info exists ::env(FLOW_RESULT_EAST)] ? $::env(FLOW_RESULT_EAST) : 1}]
set result_shift 0.0
if {$result_east} {
  # the result pins as far east as the AHB group allows, over the corner of lane 1 and the column
  set result_pins [lsort -real [lmap pin $footprint_pins { if {[string match res_* [lindex $pin 0]]} { lindex $pin 2 } else continue }]]
  set ahb_pins [lsort -real [lmap pin $footprint_pins { if {[lindex $pin 3] > $old_height - 1.0 && ![string match res_* [lindex $pin 0]]} { lindex $pin 2 } else continue }]]
  set result_shift [expr {floor(([lindex $ahb_pins 0] + $ahb_shift - 2.0 - [lindex $result_pins end]) / $pin_step) * $pin_step}]
}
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
