# every path from the stall register taken out of timing
set_false_path -from [get_cells {u_result.stall_q*}]
