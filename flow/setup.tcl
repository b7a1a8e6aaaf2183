# libraries, design and constraints, read by every stage
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set results $::env(FLOW_RESULTS)
if {![info exists sdc_file]} {
  set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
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

# The legalizer keeps cells of no group out of the regions, so buffers that the tree builder or a
# repair puts among a lane's cells were moved to the north edge and the SRAM row's east end, which
# crowded the clock leaves there and stretched their nets. Before each legalization a clock buffer
# moves to the centre of its loads and joins their region, where one region holds most of them, and
# then any other free cell joins the region it stands
# in, while the region's cells fill at most 85% of the sites that the macros leave it. Regions under
# 100 um2 only pin a few named cells, such as the reset synchronizer, and take no others.
proc join_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set room {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    set name [$group getName]
    set area 0.0
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      set area [expr {$area + double([$box dx]) * [$box dy]}]
      foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set outline [$macro getBBox]
        set width [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
        set height [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
        if {$width > 0 && $height > 0} {
          set area [expr {$area - double($width) * $height}]
        }
      }
    }
    set used 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$area < 100.0 * $dbu * $dbu} continue
    dict set room $name [expr {0.85 * $area - $used}]
  }

  set clock_buffers {}
  set other_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend clock_buffers $inst
    } else {
      lappend other_cells $inst
    }
  }

  set joined {}
  foreach inst [concat $clock_buffers $other_cells] {
    set target ""
    if {$inst in $clock_buffers} {
      set counts {}
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr counts [$group getName]
        }
      }
      dict for {name count} $counts {
        if {2 * $count > $loads} {
          set target [$block findGroup $name]
        }
      }
      # the tree builder had legalized the buffer outside the region: it goes back to its loads
      if {$target ne ""} {
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set box [[$iterm getInst] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      }
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach entry $boxes {
        lassign $entry x1 y1 x2 y2 group
        if {![dict exists $room [$group getName]]} continue
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set target $group
          break
        }
      }
    }
    if {$target eq "" || ![dict exists $room [$target getName]]} continue
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set name [$target getName]
    if {[dict get $room $name] < $size} continue
    dict set room $name [expr {[dict get $room $name] - $size}]
    $target addInst $inst
    dict incr joined $name
  }
  puts "regions: free cells joined [join [lmap {name count} $joined { format "%s %d" $name $count }] {, }]"
  puts "regions: room left [join [lmap {name area} $room { format "%s %.0f um2" $name [expr {$area / $dbu / $dbu}] }] {, }]"
}
