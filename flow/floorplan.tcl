source flow/setup.tcl
source flow/scan.tcl
source flow/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [design_areas] cell_area macro_area

# core at 62% starting utilization, 2:1 with the long side east-west
set margin [expr {4 * $row_height}]
if {[info exists ::env(FLOW_FOOTPRINT)]} {
  # A footprint DEF gives the die of a released layout, whose abstract this one must match.
  lassign [read_footprint $::env(FLOW_FOOTPRINT)] die_width die_height footprint_pins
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

lassign [place_sample_row 10.0 12.0] row_end row_top

# lane guide regions in the north band, from the west edge, with each lane's histogram SRAM at its north-east corner
set hist_rams [instances_of fakeram7_256x32]
set lane_count [llength $hist_rams]
set lane_area [lane_cell_area]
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
  add_region lane_$lane [list [list $left $band_bottom $right $region_top]] [lane_patterns $lane]
  incr lane
}

# The buffer, broadcast root and campaign control take the band between the SRAM row and the lanes,
# where the write bus and the read half buses run; left free, the placer drew them to the east end.
add_region root [list [list [expr {$margin + $edge_room}] $row_top $row_end $band_bottom]] {u_buffer.* u_broadcast.* u_control.*}

# The core reset's asynchronous pair stands in the west edge room nearest its pin. Placed freely it
# went to the east end, 250 um from core_rst_n, and its recovery path missed by 18 ps.
add_region core_reset [list [list $margin $row_top [expr {$margin + $edge_room}] [expr {$row_top + 8.0}]]] {u_core_reset.u_*}

# rows, taps and the end caps; pieces under 14 um have no tap and are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# pins
set lanes_middle [expr {$margin + $edge_room + $lane_count * $lane_width / 2}]
set_io_pin_constraint -pin_names {core_clk fab_clk core_rst_n} -region [edge_range left 1 6]
set_io_pin_constraint -pin_names {core_clk fab_clk core_rst_n} -order -group
set_io_pin_constraint -pin_names [port_names {smp_*}] -region [edge_range left [expr {$row_top + 2}] [expr {$die_height - 2}]]
set_io_pin_constraint -pin_names [port_names {res_*}] -region [edge_range top [expr {$lanes_middle - 40}] [expr {$lanes_middle + 40}]]
set_io_pin_constraint -pin_names [port_names {ahb_* irq fab_rst_n}] -region [edge_range top [expr {$row_end + 2}] [expr {$die_width - 2}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [edge_range right 2 [expr {$die_height - 2}]]
if {[info exists footprint_pins]} {
  # every signal pin where the footprint has it, with its layer and shape
  foreach pin $footprint_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -placed_status -location [list $x $y] -pin_size [list $width $height]
  }
  check_pin_count [llength $footprint_pins] $::env(FLOW_FOOTPRINT)
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

swap_scan_flops

write_db $results/floorplan.odb
write_def $results/floorplan.def
