# the router's own options for the flow's steps, which OpenROAD lacks
# The tree builder spends skew on timing unless -max_skew bounds it. A leaf slew aim of 60 ps kept the
# SRAM and register sinks within 51 ps of each other, where the libraries' aim left 78.
set ::tool_options(clock_tree_synthesis) {-max_skew 20 -max_slew 60}

# The router changes a routed design until registers, SRAMs and output ports get the signals of a
# new netlist, and keeps every cell that still serves. The release 1.1 ECO takes its netlist so.
proc change_netlist {file} {
  return [update_netlist $file]
}

# Setup repair keeps the netlist's logic and pins: no pin swaps and no rebuilt cones.
set ::tool_options(repair_timing_setup) {-skip_pin_swap}
