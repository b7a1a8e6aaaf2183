# layout picture of the placed block, for the run records
set platform_dir $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results/place.def

# cells and macros without the supply straps, which would hide them
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.4}]
set options {}
foreach option {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image -resolution $resolution {*}$options $results/place.png
