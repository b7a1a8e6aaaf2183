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
      lassign $line kind name master se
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
