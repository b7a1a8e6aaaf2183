# traces every scan chain of a netlist from scan_out back to scan_in and writes its length and polarity
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SCAN_NETLIST)
set out_dir $::env(SCAN_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
# the netlist is read without timing views, so the cells' missing liberty is expected
suppress_message ORD 2011
read_verilog $netlist
link_design vber

set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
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
  return "none"
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

set failures 0
set report [open $out_dir/chains.txt w]
set lengths {}
set inversions {}
foreach chain $chains {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set buffers 0
  set clocks {}
  set flops {}
  set problem ""
  set start ""
  # walk back along the drivers: a scan flop is one stage and inverts, buffers and inverters pass
  for {set step 0} {$step < 200000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set reader [expr {[llength $flops] ? "SI of [lindex $flops end]" : "scan_out\[$chain\]"}]
      set problem [expr {$net eq "NULL" ? "$reader is open" : "net [$net getName] at $reader has no driver"}]
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set start $object
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      incr length
      lappend flops [$inst getName]
      set inverted [expr {!$inverted}]
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(CKINV|INV|BUF|HB)[^_]*_ASAP7} $master -> kind] && $pin eq "Y"} {
      incr buffers
      if {[string match *INV $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$inst getName] ($master) drives the chain from pin $pin"
      break
    }
  }
  if {$problem eq "" && $start ne "scan_in\[$chain\]"} {
    set problem [expr {$start eq "" ? "no scan_in reached" : "starts at $start"}]
  }
  if {$problem ne ""} {
    puts $report "chain $chain broken: $problem"
    puts "scan trace: chain $chain broken: $problem"
    incr failures
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set line [format "chain %d: %d flops, %d buffers and inverters, %s, clock %s" $chain $length $buffers \
    [expr {$inverted ? "inverting" : "non-inverting"}] [join [dict keys $clocks] ,]]
  puts $report $line
  set position 0
  foreach flop [lreverse $flops] {
    puts $report "chain $chain flop [incr position] $flop"
  }
  puts "scan trace: $line"
  lappend lengths $length
  lappend inversions $inverted
}
close $report

# parameters for the shift testbench
set header [open $out_dir/chains.svh w]
puts $header "localparam int CHAINS = [llength $chains];"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $header

if {$failures || ![llength $chains]} {
  puts "scan trace: [llength $chains] chains, $failures broken"
  exit 1
}
puts "scan trace: [llength $chains] chains traced"
