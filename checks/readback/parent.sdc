# CLOCKS
# A speed grade gives its clk period and crossing bound as the block's constraints take them.
set clk_period 7.518
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# The clocks are propagated, so the model's arcs count from the edge at the block's clock
# pins as written. With ideal clocks the timers take the model's clock tree arcs off the
# launch and capture edges, and the router and OpenROAD do it differently.
set_propagated_clock [all_clocks]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# DERATES
# The input drivers take the block's derates as in sign-off. The model's arcs already hold
# them, so u_mtr is set back to 1.0 to avoid derating it twice.
set_timing_derate -early $::readback_derate(early)
set_timing_derate -late $::readback_derate(late)
set_timing_derate -early 1.0 [get_cells u_mtr]
set_timing_derate -late 1.0 [get_cells u_mtr]

# TEST PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# A budget counts from the reference register's clock (Unurgunite-MTR integration notes,
# section Port timing), a max delay from its late arrival and a min delay from its early one
# as in sign-off. readback.tcl sets the arrivals from the sign-off run.
proc budget {direction clock max min ports} {
  set late $::readback_arrival($clock,late)
  set early $::readback_arrival($clock,early)
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -min [expr {$min - $early}] $ports
  }
}

# PORTS ON clk
budget in clk 2.7 0.0 [get_ports {det_valid det_data*}]
budget out clk 2.7 0.0 [get_ports det_ready]

budget in clk 3.4 0.0 [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
budget out clk 3.4 0.0 [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]

budget in clk 3.75 0.0 [get_ports m_axis_tready]
budget out clk 3.75 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

budget out clk 3.75 0.0 [get_ports {bist_done bist_fail scan_out[6:0]}]
budget in clk 3.75 0.0 [get_ports {scan_in[6:0]}]

# PORTS ON reg_clk
budget in reg_clk 9.0 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
budget out reg_clk 9.0 0.0 [get_ports {reg_ack reg_rdata*}]

budget in reg_clk 3.75 0.0 [get_ports {scan_in[7]}]
budget out reg_clk 3.75 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# The resets and the memory test pins carry the block's crossing bound of one clk period
# into the block pin, where the model holds their setup arc. The resets are bounded only as
# they rise, because sign-off's bound ends at the synchronizer's recovery check.
set crossing_bound 7.518
if {[info exists ::env(CROSSING_BOUND_NS)]} {
  set crossing_bound $::env(CROSSING_BOUND_NS)
}
foreach port {bist_mode bist_start} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $port] \
    -to [get_pins u_mtr/$port]
  set_false_path -hold -from [get_ports $port]
}
foreach port {rst_n reg_rst_n} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $port] \
    -rise_to [get_pins u_mtr/$port]
  set_false_path -hold -from [get_ports $port]
}
