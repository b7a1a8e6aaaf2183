set flow_input floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Straps of 2.0 um with 1.0 um gaps, VDD and VSS in turn, a pitch of 6.0 um for each net (doc/plan.rst,
# Power grid). The kit's deck wants 1 um between an M8 or M9 edge over 1 um long and any other shape
# on the layer, which sets the gap. The pattern is centred on the die.
set strap_width 2.0
set strap_gap 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_gap)}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set straps [expr {int(floor(($die_width - $strap_width) / ($strap_width + $strap_gap))) + 1}]
set span [expr {($straps - 1) * ($strap_width + $strap_gap)}]
set first_centre [expr {($die_width - $span) / 2.0}]
set strap_offset [expr {$first_centre - [$core xMin] / double($dbu)}]
puts [format "pdn: %d straps on M9, centres from %.3f to %.3f um" $straps $first_centre [expr {$first_centre + $span}]]

# M1 rails, M9 straps, and a via stack from every rail to each M9 strap of its net
# The stacks stay four cuts wide, so they take few of the signal tracks beneath.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
# The DRC deck wants 45 nm between V6 cuts, which the default pitch of the stacks' arrays breaks.
add_pdn_connect -grid core -layers {M1 M9} -max_columns 4 -cut_pitch 0.078

# SRAMs: stacks from the M4 supply stripes straight up to the M9 straps that cross them
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch 0.078
pdngen

# stacks that land on the wide straps with a single V7 or V8 cut
# M8 straps of 2.0 um need two cuts from below and from above (MINIMUMCUT in the technology LEF).
# Where an SRAM's stripe ends under the edge of a strap the overlap holds one cut only, so that
# stack is taken out; its neighbours on the same stripe feed the stripe.
proc cut_count {via} {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
  }
  return $cuts
}
set thin_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set thin {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] in {M7 M8} && [cut_count $via] < 2} {
        dict set thin [join [$box getViaXY] ,] 1
      }
    }
    if {![dict size $thin]} continue
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[dict exists $thin [join [$box getViaXY] ,]]} { lappend doomed $box }
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        foreach key [dict keys $thin] {
          lassign [split $key ,] x y
          if {[$box yMin] <= $y && $y <= [$box yMax] && [$box xMin] <= $x && $x <= [$box xMax]} {
            lappend doomed $box
            break
          }
        }
      }
    }
    foreach box $doomed { odb::dbSBox_destroy $box }
    incr thin_stacks [dict size $thin]
  }
}
puts "pdn: $thin_stacks stacks with a single cut under a strap taken out"

# M8 straps under the M9 straps, of the same net and outline
# An M8 strap across the rows would cover rails of the other net, which could then get no stack
# within the deck's 1 um spacing, so M8 runs with M9. Every stack's M8 pad lies inside the strap
# and its V8 cuts join the two layers, which halves the straps' resistance. The grid's M8 fill
# pieces for minimum area are no longer needed inside the strap, and at a strap's edge they stuck
# out by a few nanometres, a step that breaks the minimum step rule, so they go.
set m8 [$tech findLayer M8]
set m8_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set boxes {}
    set fills {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M8" && [$box getWireShapeType] eq "DRCFILL"} {
        lappend fills $box
      }
    }
    foreach box $fills { odb::dbSBox_destroy $box }
    foreach box $boxes {
      odb::dbSBox_create $swire $m8 {*}$box STRIPE
      incr m8_straps
    }
  }

  # the M8 straps are pins as well, so that the parent can continue them on either layer
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "pdn: no pin for $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
puts "pdn: $m8_straps M8 straps"

# stacks at the ends of rail pieces
# A rail piece that ends at a macro's halo is fed from its last stack, which can stand up to 5.9 um
# from the end, and a clock buffer at the end then dropped 28 mV on VSS (trial t5). The grid
# generator leaves out a stack where a strap only partly covers the rail's end, so such an end gets
# the stack from M1 to M8 of a regular stack of its rail, placed inside both the rail and the M8
# strap with 10 nm of rail beyond its cuts. M8 and M9 are joined by the strap's other stacks.
set stack_half [expr {round(0.126 * $dbu)}]
set pad_half [expr {round(0.144 * $dbu)}]
set rail_margin [expr {round(0.010 * $dbu)}]
set end_reach [expr {round(3.0 * $dbu)}]
set end_stacks 0
set bare_ends 0
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set rails {}
  set straps {}
  set stacks {}
  set fills {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M1 M2 M3 M4 M5 M6 M7}} continue
        lassign [$box getViaXY] x y
        dict lappend stacks $y [list $x $bottom $via]
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend fills "$x,$y" [list [$box getTechLayer] [expr {[$box xMin] - $x}] [$box yMin] [expr {[$box xMax] - $x}] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x1 x2 y
    if {![dict exists $stacks $y]} continue
    set on_rail {}
    set template {}
    foreach entry [dict get $stacks $y] {
      lassign $entry x bottom via
      if {$x < $x1 || $x > $x2} continue
      lappend on_rail $x
      dict lappend template $x [list $bottom $via]
    }
    if {![llength $on_rail]} continue
    set first [tcl::mathfunc::min {*}$on_rail]
    set last [tcl::mathfunc::max {*}$on_rail]
    set full ""
    dict for {x vias} $template {
      if {[llength $vias] == 7} {
        set full $vias
        set full_fills [expr {[dict exists $fills "$x,$y"] ? [dict get $fills "$x,$y"] : {}}]
        break
      }
    }
    if {$full eq ""} continue
    foreach {end inward} [list $x1 1 $x2 -1] {
      set gap [expr {$inward > 0 ? $first - $end : $end - $last}]
      if {$gap <= $end_reach} continue
      set low [expr {$x1 + $stack_half + $rail_margin}]
      set high [expr {$x2 - $stack_half - $rail_margin}]
      set best ""
      foreach strap $straps {
        lassign $strap sx1 sx2
        set lo [expr {max($low, $sx1 + $pad_half)}]
        set hi [expr {min($high, $sx2 - $pad_half)}]
        if {$lo > $hi} continue
        set centre [expr {$inward > 0 ? $lo : $hi}]
        if {abs($centre - $end) >= $gap - $end_reach} continue
        if {$best eq "" || abs($centre - $end) < abs($best - $end)} { set best $centre }
      }
      if {$best eq ""} {
        incr bare_ends
        continue
      }
      # the stack's vias, and the fill pieces that make its M5 and M6 shapes rectangles
      foreach entry $full {
        lassign $entry bottom via
        odb::dbSBox_create $swire $via $best $y STRIPE
      }
      foreach fill $full_fills {
        lassign $fill layer fx1 fy1 fx2 fy2
        odb::dbSBox_create $swire $layer [expr {$best + $fx1}] $fy1 [expr {$best + $fx2}] $fy2 DRCFILL
      }
      incr end_stacks
    }
  }
}
puts "pdn: $end_stacks stacks added at rail piece ends, $bare_ends ends over 3 um from a stack with no strap to take one"

# V1 blockages beside every V1 array of the grid
# V1 corner-to-corner spacing (V1.S.3, 30 nm between cuts without an M2 end cap) is missing from the
# technology LEF, and the router put signal cuts on the next M2 track, 28 nm corner to corner from a
# stack's outer cut. A V1 blockage on each neighbouring track, 8 nm longer than the array at both
# ends, holds every signal cut there the LEF's 18 nm cut spacing away from it, so a signal cut that
# is not beside the array stands at least 26 nm beyond its end, 31.6 nm corner to corner. M2
# blockages served too, but signal wires then ended within the M2 end-of-line spacing of them.
set v1 [$tech findLayer V1]
set track_gap [expr {round(0.018 * $dbu)}]
set cut_height [expr {round(0.018 * $dbu)}]
set extension [expr {round(0.008 * $dbu)}]
set v1_arrays 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "V1"} {
          lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
      if {![llength $cuts]} {
        error "pdn: no V1 cut in [$via getName]"
      }
      set x1 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
      set y1 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
      set x2 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
      set y2 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
      set above [expr {$y2 + $track_gap}]
      set below [expr {$y1 - $track_gap}]
      odb::dbObstruction_create $block $v1 [expr {$x1 - $extension}] $above [expr {$x2 + $extension}] [expr {$above + $cut_height}]
      odb::dbObstruction_create $block $v1 [expr {$x1 - $extension}] [expr {$below - $cut_height}] [expr {$x2 + $extension}] $below
      incr v1_arrays
    }
  }
}
if {$v1_arrays == 0} {
  error "pdn: no V1 array found in the grid"
}
puts "pdn: $v1_arrays V1 arrays with V1 blockages on the neighbouring tracks"

check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the drop analysis: the M9 strap ends on the north and south edges
set sources [open $results/power_sources.txt w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMin] == [$die yMin]} { lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$box yMin] / double($dbu) + 0.1}]] }
      if {[$box yMax] == [$die yMax]} { lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$box yMax] / double($dbu) - 0.1}]] }
    }
  }
  puts $sources "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
close $sources

write_db $results/pdn.odb
write_def $results/pdn.def
