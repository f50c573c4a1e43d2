# CLOCKS
# Both clock ports carry the tester's clock in scan shift.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] mtr_environment.sdc]

# TEST PINS
# test_mode is high for scan test: every clock gate is open and the reset pins reach the
# flops directly.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high throughout scan shift.
set_case_analysis 1 [get_ports scan_en]

# PORTS ON clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {rst_n test_mode scan_en scan_in[6:0] det_valid det_data*
  m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axis_tready}]
set clk_outputs [get_ports {scan_out[6:0] bist_done bist_fail det_ready
  m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_output_delay {*}$outside -max 10.0 $clk_outputs

# PORTS ON reg_clk
set outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_rst_n scan_in[7] reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {scan_out[7] reg_ack reg_rdata*}]
set_input_delay {*}$outside -min 0.0 $register_inputs
set_input_delay {*}$outside -max 10.0 $register_inputs
set_output_delay {*}$outside -min 0.0 $register_outputs
set_output_delay {*}$outside -max 10.0 $register_outputs

source [file join [file dirname [info script]] mtr_crossings.sdc]
