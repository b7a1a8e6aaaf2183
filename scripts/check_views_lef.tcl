# holds the abstract LEF to the planned pin sides and layers, the supply pins and the obstructions
set check views_lef
set failures {}

proc report {ok item detail} {
  global check failures
  puts "$check: [expr {$ok ? "ok" : "FAILED"}] $item: $detail"
  if {!$ok} { lappend failures $item }
}

proc finish {ok detail} {
  global check
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {VIEWS_LEF VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
set lef_file $::env(VIEWS_LEF)
set lib_file $::env(VIEWS_LIB)

# The SRAM row's top and east end are the plan's figures. The lane regions run from 3 um inside
# the west core edge to the east core edge, so their middle follows from the die width. The compact
# layout gives its row's end, and its result pins stand over that end (VIEWS_ROW_END,
# VIEWS_RESULT_MIDDLE).
set row_top 85.10
set row_end [expr {[info exists ::env(VIEWS_ROW_END)] && $::env(VIEWS_ROW_END) ne "" ? $::env(VIEWS_ROW_END) : 238.27}]
set edge_room 3.0
set result_reach 40.0
set supply_layers {M8 M9}
set covered_layers {M1 M2 M3 M4 M5 M6 M7}
set edge_tolerance 0.001

# parse; a line of any other form stops the check
if {[catch {
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set macro ""
  set pins {}
  set obstructions {}
  set context {}
  set line_number 0
  set complete 0
  foreach line $lines {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    set keyword [lindex $words 0]
    switch -- $keyword {
      VERSION - BUSBITCHARS - DIVIDERCHAR - DATABASE - FOREIGN - CLASS {}
      UNITS { lappend context units }
      MACRO {
        if {$macro ne ""} { error "line $line_number: a second MACRO" }
        set macro [lindex $words 1]
        lappend context macro
      }
      SIZE {
        if {![regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
          error "line $line_number: SIZE not read: $line"
        }
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {use "" direction "" shapes {}}
        lappend context pin
      }
      DIRECTION - USE {
        if {[lindex $context end] ne "pin"} { error "line $line_number: $keyword outside a pin" }
        dict set pins $pin [string tolower $keyword] [string trimright [lindex $words 1] ";"]
      }
      PORT { lappend context port }
      OBS { lappend context obs }
      LAYER { set layer [string trimright [lindex $words 1] ";"] }
      RECT {
        if {![regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
          error "line $line_number: RECT not read: $line"
        }
        set box [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        switch -- [lindex $context end] {
          port { dict with pins $pin { lappend shapes $box } }
          obs { lappend obstructions $box }
          default { error "line $line_number: RECT outside a port or obstruction" }
        }
      }
      END {
        if {[lindex $words 1] eq "LIBRARY"} {
          set complete 1
          break
        }
        if {![llength $context]} { error "line $line_number: END without an open group" }
        set context [lrange $context 0 end-1]
      }
      default { error "line $line_number: unparsed: [string trim $line]" }
    }
  }
  if {!$complete} { error "the file ends before END LIBRARY" }
  if {$macro eq "" || ![info exists width]} { error "no MACRO with a SIZE" }
  if {![dict size $pins]} { error "no PIN" }
  if {![llength $obstructions]} { error "no OBS" }
} message]} {
  finish 0 "$lef_file could not be read: $message"
}
puts [format "%s: %s, %.3f x %.3f um, %d pins" $check $macro $width $height [dict size $pins]]

set lanes_middle [expr {[info exists ::env(VIEWS_RESULT_MIDDLE)] && $::env(VIEWS_RESULT_MIDDLE) ne "" ? $::env(VIEWS_RESULT_MIDDLE) : ($width + $edge_room) / 2}]
# group, port patterns, side, layer, span along the side from its south or west end
set pin_plan [list \
  clock_reset {core_clk fab_clk core_rst_n} west M4 0.0 6.0 "southwest corner" \
  sample {smp_*} west M4 $row_top $height "west, above the SRAM row" \
  result {res_*} north M5 [expr {$lanes_middle - $result_reach}] [expr {$lanes_middle + $result_reach}] "north, over the middle of the lanes" \
  ahb {ahb_* irq fab_rst_n} north M5 $row_end $width "north, east of the SRAM row" \
  scan {scan_*} east M4 0.0 $height "east"]

proc sides_of {box} {
  global width height edge_tolerance
  lassign $box layer x1 y1 x2 y2
  set sides {}
  if {$x1 <= $edge_tolerance} { lappend sides west }
  if {$x2 >= $width - $edge_tolerance} { lappend sides east }
  if {$y1 <= $edge_tolerance} { lappend sides south }
  if {$y2 >= $height - $edge_tolerance} { lappend sides north }
  return $sides
}

proc along {box side} {
  lassign $box layer x1 y1 x2 y2
  return [expr {$side in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
}

proc listed {items {most 6}} {
  return "[join [lrange $items 0 [expr {$most - 1}]] {, }][expr {[llength $items] > $most ? " and [expr {[llength $items] - $most}] more" : ""}]"
}

# signal pins against the plan
set signal_pins [dict keys [dict filter $pins script {name data} { expr {[dict get $data use] eq "SIGNAL"} }]]
set planned {}
foreach {group patterns side layer from to label} $pin_plan {
  set members {}
  foreach name $signal_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend members $name; break }
    }
  }
  set wrong {}
  set first {}
  set last {}
  foreach name $members {
    dict set planned $name $group
    set shapes [dict get $pins $name shapes]
    if {![llength $shapes]} { lappend wrong "$name has no shape"; continue }
    foreach box $shapes {
      set position [along $box $side]
      set first [expr {$first eq "" ? $position : min($first, $position)}]
      set last [expr {$last eq "" ? $position : max($last, $position)}]
      if {[lindex $box 0] ne $layer} {
        lappend wrong "$name on [lindex $box 0]"
      } elseif {$side ni [sides_of $box]} {
        lappend wrong [format "%s at (%.3f, %.3f) off the %s edge" $name [lindex $box 1] [lindex $box 2] $side]
      } elseif {$position < $from || $position > $to} {
        lappend wrong [format "%s at %.3f um along the %s edge, outside %.2f to %.2f" $name $position $side $from $to]
      }
    }
  }
  set span [expr {[llength $members] && $first ne "" ? [format " (%.2f to %.2f um)" $first $last] : ""}]
  report [expr {[llength $members] && ![llength $wrong]}] "pins $group" \
    "[llength $members] pins on $layer, $label$span[expr {[llength $wrong] ? ": [listed $wrong]" : ""}]"
}
set unplanned [lmap name $signal_pins { expr {[dict exists $planned $name] ? [continue] : $name} }]
report [expr {![llength $unplanned]}] "pins unplanned" "[llength $unplanned] signal pins in no group[expr {[llength $unplanned] ? ": [listed $unplanned]" : ""}]"

# the clock pins lowest on the west edge, core_clk first
set west {}
foreach name $signal_pins {
  foreach box [dict get $pins $name shapes] {
    if {"west" in [sides_of $box]} { lappend west [list [along $box west] $name] }
  }
}
set lowest [lmap entry [lrange [lsort -real -index 0 $west] 0 2] { lindex $entry 1 }]
report [expr {$lowest eq {core_clk fab_clk core_rst_n}}] "pins clock_order" "lowest on the west edge: [join $lowest {, }]"

# the same signal pins as the Liberty
if {[catch {
  set handle [open $lib_file]
  set lib_text [read $handle]
  close $handle
} message]} {
  report 0 "pins liberty" "$lib_file could not be read: $message"
  set lib_text ""
}
set lib_pins [lsort -unique [lmap {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $lib_text] { set name }]]
set lef_only [lmap name $signal_pins { expr {$name in $lib_pins ? [continue] : $name} }]
set lib_only [lmap name $lib_pins { expr {$name in $signal_pins || [dict exists $pins $name] ? [continue] : $name} }]
report [expr {[llength $lib_pins] && ![llength $lef_only] && ![llength $lib_only]}] "pins liberty" \
  "[llength $signal_pins] signal pins in the LEF, [llength $lib_pins] pins in [file tail $lib_file][expr {[llength $lef_only] ? "; LEF only: [listed $lef_only]" : ""}][expr {[llength $lib_only] ? "; Liberty only: [listed $lib_only]" : ""}]"

# supply pins: the ends of north-south straps on M8 and M9, on the north and south edges, where
# the parent's straps continue; every M9 strap has an M8 strap beneath it
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net] || [dict get $pins $net use] ne $use} {
    report 0 "supply $net" "no $use pin $net"
    continue
  }
  set ends {}
  set wrong {}
  foreach box [dict get $pins $net shapes] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ni $supply_layers} {
      lappend wrong [format "%s shape at (%.3f, %.3f)" $layer $x1 $y1]
      continue
    }
    set sides [sides_of $box]
    if {"east" in $sides || "west" in $sides || !("north" in $sides || "south" in $sides)} {
      lappend wrong [format "%s %.3f %.3f %.3f %.3f is no strap end on the north or south edge" $layer $x1 $y1 $x2 $y2]
      continue
    }
    foreach side $sides {
      dict set ends $layer $side [format %.3f [along $box $side]] 1
    }
  }
  set counts {}
  foreach layer $supply_layers {
    set north [expr {[dict exists $ends $layer north] ? [lsort -real [dict keys [dict get $ends $layer north]]] : {}}]
    set south [expr {[dict exists $ends $layer south] ? [lsort -real [dict keys [dict get $ends $layer south]]] : {}}]
    lappend counts "[llength $north] north and [llength $south] south on $layer"
    if {![llength $north] || ![llength $south]} {
      lappend wrong "no strap end on $layer [expr {[llength $north] ? "south" : [llength $south] ? "north" : "north or south"}]"
    } elseif {$north ne $south} {
      lappend wrong "$layer straps with one end only"
    }
    dict set strap_set $layer $north
  }
  if {[llength [dict get $strap_set M8]] && [dict get $strap_set M8] ne [dict get $strap_set M9]} {
    lappend wrong "M8 strap ends not under the M9 strap ends"
  }
  report [expr {![llength $wrong]}] "supply $net" \
    "[llength [dict get $pins $net shapes]] shapes, strap ends [join $counts {, }][expr {[llength $wrong] ? ": [listed $wrong]" : ""}]"
}

# obstructions: each signal layer covered over the whole block
proc covers {boxes x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $boxes {
    lassign $box layer bx1 by1 bx2 by2
    if {$bx1 > $x1 && $bx1 < $x2} { lappend xs $bx1 }
    if {$bx2 > $x1 && $bx2 < $x2} { lappend xs $bx2 }
    if {$by1 > $y1 && $by1 < $y2} { lappend ys $by1 }
    if {$by2 > $y1 && $by2 < $y2} { lappend ys $by2 }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      set inside 0
      foreach box $boxes {
        lassign $box layer bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} { set inside 1; break }
      }
      if {!$inside} { return [list $x $y] }
    }
  }
  return {}
}
set open {}
foreach layer $covered_layers {
  set boxes [lmap box $obstructions { expr {[lindex $box 0] eq $layer ? $box : [continue]} }]
  set hole [covers $boxes 0 0 $width $height]
  if {[llength $hole]} { lappend open [format "%s open at (%.3f, %.3f)" $layer {*}$hole] }
}
report [expr {![llength $open]}] obstructions "[join $covered_layers {, }] covered over the block[expr {[llength $open] ? ": [join $open {, }]" : ""}]"
set others [lsort -unique [lmap box $obstructions { expr {[lindex $box 0] in $covered_layers ? [continue] : [lindex $box 0]} }]]
puts "$check: obstructions also on [join $others {, }]"

if {[llength $failures]} {
  finish 0 "[llength $failures] failed: [join $failures {, }]"
}
finish 1 "pins, supply pins and obstructions as planned in [file tail $lef_file]"
