set flow_input floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Straps of 1.6 um on M8 and M9, both run out to the die edge where the parent's straps continue them.
set strap_width 1.6
set strap_pitch 10.8
set strap_offset 2.7

# M1 rails, fed by via stacks from the M9 straps
# The stacks stay four cuts wide, so they take few of the signal tracks beneath.
# pdngen takes the gaps between parallel M8 straps for unfed rails, so the rails are built in a pass without M8.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
# The DRC deck wants 45 nm between V6 cuts, which the default pitch of the stacks' arrays breaks.
add_pdn_connect -grid rails -layers {M1 M9} -max_columns 4 -cut_pitch 0.078
pdngen
pdngen -reset

# M8 straps across the M9 straps, and the SRAMs
# M8 to M9 vias need a wider cut pitch than the default, or the GDS check fails.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid straps -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid straps -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' stripes run on M4 parallel to M8, so short M5 straps over each macro carry the stacks down from M8.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
# Under a full M8 strap the stack's M6 and M7 pads stood 1.6 um tall, over the deck's 0.64 um
# limit on M6, so the arrays keep to four rows.
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 4 -cut_pitch 0.078
# The second pass finds the first pass's stacks in its way and reports them, which is expected.
pdngen -failed_via_report $results/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the drop analysis: the strap ends on the die edges
set sources [open $results/power_sources.txt w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set die [$block getDieArea]
      if {$layer eq "M9"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[$box yMin] == [$die yMin]} { lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$box yMin] / double($dbu) + 0.1}]] }
        if {[$box yMax] == [$die yMax]} { lappend points [format {["M9", %.3f, %.3f]} $x [expr {[$box yMax] / double($dbu) - 0.1}]] }
      } elseif {$layer eq "M8"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} { lappend points [format {["M8", %.3f, %.3f]} [expr {[$box xMin] / double($dbu) + 0.1}] $y] }
        if {[$box xMax] == [$die xMax]} { lappend points [format {["M8", %.3f, %.3f]} [expr {[$box xMax] / double($dbu) - 0.1}] $y] }
      }
    }
  }
  puts $sources "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
close $sources

write_db $results/pdn.odb
write_def $results/pdn.def
