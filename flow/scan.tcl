# scan insertion by odb: flops swapped after the floorplan, chains stitched by location after the first placement

proc scan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the clock port that reaches a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.*)$} $master -> vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFHx1"
}

# chains in horizontal bands, each running west along its lower half and back east along its upper half,
# so that both ends lie at the east edge beside the scan ports
proc scan_bands {insts count} {
  set by_y [lsort -integer -index 1 [lmap inst $insts { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [$inst getName] $inst }]]
  set size [expr {([llength $by_y] + $count - 1) / $count}]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -index 0 [lrange $members $half end]]
    lappend bands [lmap entry [concat $outward $homeward] { lindex $entry 3 }]
  }
  return $bands
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A buffer that drove a scan output goes, and so does its tie once nothing else reads it.
proc scan_drop_driver {inst} {
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set ties {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $net
    }
  }
}

proc stitch_scan_chains {chains_by_clock max_length {drop_dead_drivers 0}} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]

  # scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  # synchronizer first stages: flops whose data comes from a flop of the other clock, straight or
  # through inverters and buffers, and whose output feeds the second stage alone
  set first_stages {}
  dict for {clock insts} $flops {
    foreach inst $insts {
      set net [[$inst findITerm D] getNet]
      set out [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $out eq "NULL" || [llength [$out getITerms]] != 2} continue
      for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
      }
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "QN"} {
          set source [$other getInst]
          if {[string match SDFHx* [[$source getMaster] getName]] && [scan_clock_root [$source findITerm CLK]] ne $clock} {
            dict set first_stages [$inst getName] 1
          }
        }
      }
    }
  }

  dict for {clock chains} $chains_by_clock {
    set insts [dict get $flops $clock]
    set count [llength $insts]
    set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$length > $max_length} {
      error "scan: $count $clock flops need chains longer than $max_length"
    }

    foreach chain $chains members [scan_bands $insts [llength $chains]] {
      # A chain never ends on a synchronizer's first stage, so the last flop that is none goes to
      # the end.
      set last [expr {[llength $members] - 1}]
      while {$last >= 0 && [dict exists $first_stages [[lindex $members $last] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan: chain $chain holds synchronizer first stages alone"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set in_port [$block findBTerm "scan_in\[$chain\]"]
      set net [$in_port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
      }
      foreach inst $members {
        scan_connect [$inst findITerm SI] $net
        scan_connect [$inst findITerm SE] $scan_en
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
          [$inst findITerm QN] connect $net
        }
      }
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set old [$out_port getNet]
      $out_port disconnect
      $out_port connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[llength [$tie getITerms]] <= 3} {
            odb::dbInst_destroy $tie
          } elseif {$drop_dead_drivers} {
            scan_drop_driver $tie
          }
        }
        odb::dbNet_destroy $old
      }
      puts "scan: chain $chain on $clock, [llength $members] flops"
    }
  }

  # clock gates take the scan enable on SE
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      scan_connect [$inst findITerm SE] $scan_en
    }
  }
}

# a two-level tree of buffers on scan_en, clustered by location
proc buffer_scan_enable {buffer_master leaf_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set scan_en [$block findNet scan_en]
  set loads [lmap iterm [$scan_en getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

  set level 0
  while {[llength $loads] > $leaf_fanout} {
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
    # strips across the core, then along each strip
    set groups [expr {([llength $loads] + $leaf_fanout - 1) / $leaf_fanout}]
    set strips [expr {max(1, int(sqrt($groups)))}]
    set per_strip [expr {([llength $keyed] + $strips - 1) / $strips}]
    set by_x [lsort -integer -index 0 $keyed]
    set drivers {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members [lsort -integer -index 1 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
      for {set start 0} {$start < [llength $members]} {incr start $leaf_fanout} {
        set group [lrange $members $start [expr {$start + $leaf_fanout - 1}]]
        set name "scan_en_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          lassign $entry x y iterm
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $scan_en
        lappend drivers [$buffer findITerm A]
      }
    }
    set loads $drivers
    incr level
  }
  puts "scan: scan_en tree of $level levels"
}
