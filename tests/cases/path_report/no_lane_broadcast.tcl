# lane 3's input registers cut off from the broadcast root
set lane_three {}
foreach name {valid first last ref} {
  lappend lane_three [format {u_broadcast.lane_%s\[3\]*} $name]
}
for {set bit 24} {$bit < 32} {incr bit} {
  lappend lane_three [format {u_broadcast.lane_sample\[%d\]*} $bit]
}
set_false_path -from [get_cells {u_broadcast.root_*}] -to [get_cells $lane_three]
