# Synthesis gives each enable up to seven registers a gate, so one enable can have hundreds of gates,
# each clocked every cycle. The gates of one enable, test enable and clock are merged here into
# one gate for each cluster of at most FLOW_GATE_GROUP registers, placed at the cluster's centre, and
# the tree builder then builds the tree behind it, which stops whenever the gate is closed.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# Placement buffered the enable nets, so a gate's enable is followed back through buffers and
# inverter pairs to the net that synthesis gave it.
proc enable_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set upper [[[$cell findITerm A] getNet] getFirstOutput]
      if {$upper eq "NULL" || ![string match INV* [[[$upper getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$upper getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
}

set block [ord::get_db_block]
set gate_limit $::env(FLOW_GATE_GROUP)

# gates by enable, test enable and clock
set gate_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  set key [lmap pin {ENA SE CLK} { [enable_source [[$inst findITerm $pin] getNet]] getName }]
  dict lappend gate_groups $key $inst
}

set gates_before 0
set gates_after 0
set sinks_moved 0
set buffers_removed 0
set loadless {}
dict for {key gates} $gate_groups {
  incr gates_before [llength $gates]
  set sinks {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [split_sinks $sinks $gate_limit]
  if {[llength $clusters] >= [llength $gates]} {
    incr gates_after [llength $gates]
    continue
  }

  # Each cluster keeps the free gate nearest its centre. The gates of one enable can lie in several
  # lane regions, and the legalizer holds a gate in its own region, so a gate taken in netlist order
  # could serve a cluster in another lane.
  set free $gates
  foreach cluster $clusters {
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    set x [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set best ""
    foreach gate $free {
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set net [[$best findITerm GCLK] getNet]
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr sinks_moved
      }
    }
    $best setLocation $x $y
    incr gates_after
  }

  # gates left without registers, and the enable buffers that only they loaded
  foreach gate $free {
    set net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    lappend loadless [$enable getName]
  }
}

set loadless [lsort -unique $loadless]
while {[llength $loadless]} {
  set net [$block findNet [lindex $loadless 0]]
  set loadless [lrange $loadless 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  if {![string match {[BI][UN][FV]*} [[$cell getMaster] getName]]} continue
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr buffers_removed
  lappend loadless [$input getName]
}
puts "gate merge: $gates_before gates of [dict size $gate_groups] enables into $gates_after, $sinks_moved clock pins moved, at most $gate_limit registers a gate, $buffers_removed enable buffers removed"
