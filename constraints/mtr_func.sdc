# CLOCKS
# A speed grade gives its core clock period as a mode variable.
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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] mtr_environment.sdc]

# TEST PINS
# test_mode is static and low outside scan test.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets scan_en_free to leave scan_en untied, so that shift paths also get
# hold repair. Sign-off holds it low in this mode.
set scan_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {!$scan_free} {
  # scan_en is low outside scan shift.
  set_case_analysis 0 [get_ports scan_en]
}

# PORTS ON clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -min 0.0 [get_ports {det_valid det_data*}]
set_input_delay {*}$outside -max 2.7 [get_ports {det_valid det_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$outside -max 2.7 [get_ports det_ready]

set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_input_delay {*}$outside -max 3.4 $axi_inputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
set_output_delay {*}$outside -max 3.4 $axi_outputs

set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -max 3.75 [get_ports m_axis_tready]
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_output_delay {*}$outside -max 3.75 $stream_outputs

set test_outputs [get_ports {bist_done bist_fail scan_out[6:0]}]
set_output_delay {*}$outside -min 0.0 $test_outputs
set_output_delay {*}$outside -max 3.75 $test_outputs

set scan_inputs {scan_in[6:0]}
if {$scan_free} {
  lappend scan_inputs scan_en
}
set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
set_input_delay {*}$outside -max 3.75 [get_ports $scan_inputs]

# PORTS ON reg_clk
set outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -min 0.0 $register_inputs
set_input_delay {*}$outside -max 9.0 $register_inputs
set_output_delay {*}$outside -min 0.0 $register_outputs
set_output_delay {*}$outside -max 9.0 $register_outputs

# Chain 7 holds the reg_clk domain, so its scan ports are timed on reg_clk.
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -max 3.75 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -max 3.75 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] mtr_crossings.sdc]

# CLOCK GATING SYNTHESIS
# Synthesis of the clock-gated grade infers a gate only on registers whose clear is timed to
# their clock, and it counts the test_mode leg of the reset bypass as well. For that build
# alone the reset pins and test_mode are timed from the clock edge, and layout and sign-off
# keep the crossing bounds below. A gate's clock pin runs ahead of its registers by the gate
# and the buffer below it, which synthesis with ideal clocks cannot see, so the enables are
# checked with that lead as setup.
set gating_synthesis [expr {[info exists ::env(CLOCK_GATING_SYNTHESIS)] && $::env(CLOCK_GATING_SYNTHESIS)}]
if {$gating_synthesis} {
  set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
  set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
  set_clock_gating_check -setup 0.5
}

# rst_n is asynchronous and meets only the flops of its reset synchronizer while test_mode
# is low.
if {!$gating_synthesis} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells u_test_ctrl/u_rst_sync/stage_*]
}
# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and meets only the flops of its reset synchronizer while
# test_mode is low.
if {!$gating_synthesis} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] \
    -to [get_cells u_test_ctrl/u_reg_rst_sync/stage_*]
}
# reg_rst_n has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]
