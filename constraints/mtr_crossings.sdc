# REGISTER PORT
# The bound stays at the functional clk period in every mode, so the same wires pass in all.
# A speed grade gives its own as a mode variable.
set crossing_bound 7.518
if {[info exists ::env(CROSSING_BOUND_NS)]} {
  set crossing_bound $::env(CROSSING_BOUND_NS)
}

# Address, write enable and write data are held on reg_clk and read by clk only after the
# synchronized request, which rises a reg_clk cycle later.
set held_request [get_cells {u_regs/x_we* u_regs/x_addr* u_regs/x_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The held buses stand still while clk reads them, so they need no hold check.
set_false_path -hold -from $held_request -to [get_clocks clk]

# Read data is held on clk from a clk cycle before the acknowledge rises until the next access.
set held_response [get_cells u_regs/x_rdata*]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to [get_clocks reg_clk]
# The held read data stands still while reg_clk takes it, so it needs no hold check.
set_false_path -hold -from $held_response -to [get_clocks reg_clk]

# Request level into the first stage of its synchronizer on clk.
set request_first [get_cells u_regs/u_req_sync/stage_first*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs/x_req*] -to $request_first
# The request is a level with no hold relation to clk.
set_false_path -hold -from [get_cells u_regs/x_req*] -to $request_first

# Acknowledge level into the first stage of its synchronizer on reg_clk.
set acknowledge_first [get_cells u_regs/u_ack_sync/stage_first*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs/x_ack*] -to $acknowledge_first
# The acknowledge is a level with no hold relation to reg_clk.
set_false_path -hold -from [get_cells u_regs/x_ack*] -to $acknowledge_first

# MEMORY TEST PINS
# bist_mode is asynchronous and enters only its synchronizer on clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_mode] \
  -to [get_cells u_test_ctrl/u_bist_mode_sync/stage_first*]
# bist_mode has no hold relation to clk.
set_false_path -hold -from [get_ports bist_mode]

# bist_start is asynchronous and enters only its synchronizer on clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_start] \
  -to [get_cells u_test_ctrl/u_bist_start_sync/stage_first*]
# bist_start has no hold relation to clk.
set_false_path -hold -from [get_ports bist_start]
