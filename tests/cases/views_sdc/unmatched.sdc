set_false_path -hold -from [get_ports {scan_enable}]
