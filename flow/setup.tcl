# libraries, design and constraints, read by every stage
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set results $::env(FLOW_RESULTS)
if {![info exists sdc_file]} {
  set sdc_file constraints/func.sdc
}

set vt_tags {L SL R}
set vt_names {LVT SLVT RVT}
set macro_masters {fakeram_256x128 fakeram7_256x32}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# Stages up to placement time the slow corner alone. Later stages set flow_corners, and the views
# set a single corner, so that no view takes another corner's delays.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_tags {slow SS fast FF typical TT}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  foreach name $vt_names {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # RVT at FF has a second, later SIMPLE file: the first release is read, as at the other corners
      read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_*.lib*]] 0]
    }
  }
  # the SRAMs have a typical view only, which serves every corner
  foreach master $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$master.lib
  }
}

if {[info exists flow_input]} {
  read_db $results/$flow_input.odb
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design vber
}
read_sdc $sdc_file
# Stages behind the tree set clock_tree_built: the constraints then count port budgets from the
# tree's mean arrival, and clocks are propagated. Left ideal, a routed stage read half the latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# options that only the router takes come from a file of its own, if the make include names one
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# wire parasitics
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform's clock wire is far more resistive than M5, on which the tree runs.
set_wire_rc -clock -layer M5

# Sign-off reads slews on the scan enable tree too, which the func constraints hold constant and so
# hide from repair: electrical repair runs with that case analysis lifted, then the constraints return.
proc repair_electrical {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# signals on M2 to M7, once the tracks exist
proc set_flow_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists flow_input]} {
  set_flow_layers
}

# DFFHQx4 has no scan twin, the xp cells are barred by the platform, and LVT is the base flavour.
# The DC clock gates need 25 ps more enable setup than ICGx5 and take twice its area, and the tree
# builder had picked them for most bank gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DLL* DHL* FAx1* ICGx*DC_ASAP7* *_ASAP7_75t_R}
