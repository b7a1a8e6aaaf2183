# scan chains, scan enable and register cells of the 1.0 final layout, for the patched netlist
set flow_input final
source flow/setup.tcl

set block [ord::get_db_block]

# the flop or port that a pin's signal comes from, through buffers, delay cells and inverter pairs
proc chain_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && !$inverted} {
      return [list flop [$inst getName]]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      error "eco: a scan signal passes $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# the registers and SRAMs that a clock gate clocks, through the tree's buffers and inverters
proc gated_registers {inst} {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] || [[$load getMaster] isBlock]} {
        lappend registers [$load getName]
      } elseif {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return [lsort $registers]
}

set out [open $::env(ECO_CHAINS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $out [list flop [$inst getName] $master [chain_source [[$inst findITerm SI] getNet]] [chain_source [[$inst findITerm SE] getNet]]]
  } elseif {[string match ICG* $master]} {
    puts $out [list gate [$inst getName] $master [chain_source [[$inst findITerm SE] getNet]] [gated_registers $inst]]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out [list output [$bterm getName] [chain_source [$bterm getNet]]]
  }
}
close $out
