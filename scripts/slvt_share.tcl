# SLVT share of the standard cells in a DEF's COMPONENTS
source [file dirname [info script]]/check_run.tcl

require_env slvt_share {SLVT_DEF SLVT_LIMIT_PCT}
set def $::env(SLVT_DEF)
set limit $::env(SLVT_LIMIT_PCT)
if {![string is double -strict $limit]} {
  finish slvt_share 0 "limit '$limit' is not a number"
}
if {![file readable $def]} {
  finish slvt_share 0 "no DEF at $def"
}

# Taps, end caps, fillers and decaps carry no logic and are counted apart, so that
# the share is one of the cells that the netlist holds.
set physical {TAPCELL* FILLER* DECAP*}

set handle [open $def]
set declared -1
set listed 0
set flavours {L 0 SL 0 R 0}
set physical_cells 0
set macros 0
set unparsed {}
set in_section 0
while {[gets $handle line] >= 0} {
  if {!$in_section} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set in_section 1
    }
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    set in_section 2
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    # a component's placement may continue on the next lines
    if {![regexp {^\s*(\+|;|$)} $line]} {
      lappend unparsed $line
    }
    continue
  }
  incr listed
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    set is_physical 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set is_physical 1
      }
    }
    if {$is_physical} {
      incr physical_cells
    } else {
      dict incr flavours $flavour
    }
  } elseif {[string match fakeram* $master]} {
    incr macros
  } else {
    lappend unparsed $line
  }
}
close $handle

if {$in_section != 2} {
  finish slvt_share 0 "no complete COMPONENTS section in $def"
}
if {$listed != $declared} {
  finish slvt_share 0 "$listed components read where the DEF declares $declared"
}
if {[llength $unparsed]} {
  finish slvt_share 0 "[llength $unparsed] lines not understood, the first: [string trim [lindex $unparsed 0]]"
}

set logic [expr {[dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours R]}]
if {!$logic} {
  finish slvt_share 0 "no standard cells in $def"
}
set share [expr {100.0 * [dict get $flavours SL] / $logic}]
puts [format "slvt_share: %s: %d components, %d macros, %d taps and other physical cells left out" $def $declared $macros $physical_cells]
puts [format "slvt_share: %d logic cells: %d LVT, %d SLVT, %d RVT" $logic [dict get $flavours L] [dict get $flavours SL] [dict get $flavours R]]
set detail [format "%d of %d logic cells are SLVT, %.2f%% against at most %s%%" [dict get $flavours SL] $logic $share $limit]
finish slvt_share [expr {$share <= $limit}] $detail
