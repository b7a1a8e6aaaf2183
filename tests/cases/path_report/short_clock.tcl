# the core clock at 500 ps in place of 740.7 ps
create_clock -name core_clk -period 500 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
