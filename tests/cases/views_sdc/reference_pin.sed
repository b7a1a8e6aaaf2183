0,/^set_output_delay .* -clock \[get_clocks {core_clk}\]/s//& -reference_pin [get_ports {core_clk}]/
