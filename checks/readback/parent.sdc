# CLOCKS
create_clock -name clk -period 7.518 [get_ports clk]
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

# TEST PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS ON clk
# The block's budgets are taken from the clock edge at the parent port. The block's own
# constraints count them from its mean register clock arrival instead.
set_input_delay -clock clk -min 0.0 [get_ports {det_valid det_data*}]
set_input_delay -clock clk -max 2.7 [get_ports {det_valid det_data*}]
set_output_delay -clock clk -min 0.0 [get_ports det_ready]
set_output_delay -clock clk -max 2.7 [get_ports det_ready]

set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay -clock clk -min 0.0 $axi_inputs
set_input_delay -clock clk -max 3.4 $axi_inputs
set_output_delay -clock clk -min 0.0 $axi_outputs
set_output_delay -clock clk -max 3.4 $axi_outputs

set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay -clock clk -min 0.0 [get_ports m_axis_tready]
set_input_delay -clock clk -max 3.75 [get_ports m_axis_tready]
set_output_delay -clock clk -min 0.0 $stream_outputs
set_output_delay -clock clk -max 3.75 $stream_outputs

set test_outputs [get_ports {bist_done bist_fail scan_out[6:0]}]
set_output_delay -clock clk -min 0.0 $test_outputs
set_output_delay -clock clk -max 3.75 $test_outputs
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[6:0]}]
set_input_delay -clock clk -max 3.75 [get_ports {scan_in[6:0]}]

# PORTS ON reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -clock reg_clk -min 0.0 $register_inputs
set_input_delay -clock reg_clk -max 9.0 $register_inputs
set_output_delay -clock reg_clk -min 0.0 $register_outputs
set_output_delay -clock reg_clk -max 9.0 $register_outputs

set_input_delay -clock reg_clk -min 0.0 [get_ports {scan_in[7]}]
set_input_delay -clock reg_clk -max 3.75 [get_ports {scan_in[7]}]
set_output_delay -clock reg_clk -min 0.0 [get_ports {scan_out[7]}]
set_output_delay -clock reg_clk -max 3.75 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# The resets and the memory test pins carry the block's crossing bound of one clk period
# into the block pin, where the model holds their setup arc.
set crossing_bound 7.518
foreach port {rst_n reg_rst_n bist_mode bist_start} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $port] \
    -to [get_pins u_mtr/$port]
  set_false_path -hold -from [get_ports $port]
}
