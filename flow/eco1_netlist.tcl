# the patched netlist in the 1.0 layout's terms: scan flops and clock gates of the same cells, the
# 1.0 chains and scan enable, and new registers left off the chains until they are placed
source flow/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
swap_scan_flops

proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  return [[[$block findInst $name] findITerm QN] getNet]
}

proc unhook {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  # a tie cell left without load goes with its net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Synthesis numbers the clock gates anew, so a gate takes the name of the 1.0 gate that clocks the
# same registers. A gate that clocks only new registers keeps a name of its own.
set gate_of {}
set chains [open $::env(ECO_CHAINS)]
while {[gets $chains line] >= 0} {
  if {[lindex $line 0] eq "gate"} {
    foreach register [lindex $line 4] {
      dict set gate_of $register [lindex $line 1]
    }
  }
}
close $chains
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    $inst rename "eco_gate_[llength $gates]"
  }
}
set new_count 0
foreach inst $gates {
  set votes {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set register [[$iterm getInst] getName]
    if {[dict exists $gate_of $register]} {
      dict incr votes [dict get $gate_of $register]
    }
  }
  set name ""
  set best 0
  dict for {candidate count} $votes {
    if {$count > $best} {
      set name $candidate
      set best $count
    }
  }
  if {$name eq "" || [$block findInst $name] ne "NULL"} {
    set name "u_regs.eco_clockgate_[incr new_count]"
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
  $inst rename $name
}

set known {}
set chains [open $::env(ECO_CHAINS)]
while {[gets $chains line] >= 0} {
  switch [lindex $line 0] {
    flop {
      lassign $line kind name master si se
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name of the 1.0 layout is not in the patched netlist"
      }
      $inst swapMaster [$db findMaster $master]
      foreach {pin source} [list SI $si SE $se] {
        unhook [$inst findITerm $pin]
        [$inst findITerm $pin] connect [source_net $source]
      }
      dict set known $name 1
    }
    gate {
      lassign $line kind name master se registers
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: clock gate $name of the 1.0 layout is not in the patched netlist"
      }
      $inst swapMaster [$db findMaster $master]
      unhook [$inst findITerm SE]
      [$inst findITerm SE] connect [source_net $se]
      dict set known $name 1
    }
    output {
      lassign $line kind name source
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      $bterm disconnect
      if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
          unhook $iterm
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      $bterm connect [source_net $source]
    }
  }
}
close $chains

# new registers and clock gates: scan pins open until placement
set new {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] || [string match ICG* $master]) && ![dict exists $known [$inst getName]]} {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        unhook $iterm
      }
    }
    lappend new [$inst getName]
  }
}
puts "eco: [llength $new] new registers and clock gates: [join $new {, }]"
write_verilog $::env(ECO_NETLIST)
