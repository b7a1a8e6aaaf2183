# hand-off views of the final layout, one session for each corner
set views $::env(VIEWS)
set view_corner $::env(VIEW_CORNER)
set flow_input final
set flow_corners [list $view_corner]
# The timing models are written from constraints without the ports' driving cell, which would
# otherwise be counted into every arc of the model.
set sdc_file $views/vber_views.sdc
set ::clock_tree_built 1
source flow/setup.tcl
read_spef $results/final_$view_corner.spef

set tag [dict get {slow ss fast ff typical tt} $view_corner]
write_timing_model -library_name vber_$tag -cell_name vber $views/vber_$tag.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vber.lef
}
