# hold checks taken off every path from the stall and broadcast registers
set_false_path -hold -from [get_cells {u_result.stall_q* u_broadcast.*}]
