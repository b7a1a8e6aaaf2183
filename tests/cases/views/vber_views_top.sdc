# clocks
set core_period 740.7
set fab_period 2500.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# derates
# The model's setup and hold arcs hold the block's derates already, but its delay arcs (clock to
# output, clock tree path) were written without them: the cell delay derate applies to the block too.
set derate_early 0.95
set derate_late 1.05
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The parent's port registers sit at the latency that its tree balances with the block's: the
# block's reference register, late for setup and early for hold (latency(CLOCK,late|early), in ps).
# Each port's budget is kept in port_budget(PORT) for the comparison with the flat block.
proc port_budget {clock budget inputs outputs} {
  set late $::latency($clock,late)
  set early $::latency($clock,early)
  foreach port [concat $inputs $outputs] {
    set ::port_budget([get_full_name $port]) $budget
  }
  set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
  set_input_delay -clock $clock -min $early $inputs
  set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
  set_output_delay -clock $clock -min [expr {-$early}] $outputs
}

# sample stream
port_budget core_clk [expr {0.40 * $core_period}] [get_ports {smp_valid smp_data[*]}] [get_ports smp_ready]

# result stream
port_budget core_clk [expr {0.45 * $core_period}] [get_ports res_ready] [get_ports {res_valid res_data[*]}]

# ahb slave and interrupt
port_budget fab_clk [expr {0.50 * $fab_period}] \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# scan ports, each against its own chain's clock
port_budget core_clk [expr {0.50 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
port_budget fab_clk [expr {0.50 * $fab_period}] [get_ports {scan_in[14] scan_in[15]}] [get_ports {scan_out[14] scan_out[15]}]

# resets
# The block's bound on its reset inputs ignores clock latency, which a model can't hold: the
# resets are timed against their clocks here, and only the presence of their arcs is compared.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
