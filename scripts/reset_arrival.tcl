source [file join [file dirname [info script]] .. flow config.tcl]

# Arrival of rst_n's assertion at the clk registers, the collars and the macro enables, at slow
# on the final netlist with sign-off's parasitics
set views $::env(RESET_VIEWS)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $views/mtr.v
link_design mtr_top
read_spef $views/mtr_slow.spef

# FUNCTIONAL MODE
# The clear arcs of the reset synchronizer carry the assertion, so they are traced.
set ::sta_preset_clear_arcs_enabled 1
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0.2 [get_ports rst_n]

proc latest {label pins} {
  set path [lindex [find_timing_paths -fall_from [get_ports rst_n] -to $pins -unconstrained \
    -path_delay max -group_path_count 1] 0]
  set last [lindex [get_property $path points] end]
  set pin [get_full_name [get_property $last pin]]
  puts [format "%-34s %6.3f ns  %s" $label [get_property $last arrival] $pin]
  return [get_property $last arrival]
}

# ARRIVALS
set registers [get_pins -hier */RESET_B]
set collars [get_pins -of_objects [get_cells -hier u_*_pair*/*] -filter "name==RESET_B"]
set enables [concat [get_pins -hier */A_MEN] [get_pins -hier */A_BIST_MEN]]
latest "clk registers" $registers
latest "collar registers" $collars
latest "macro enables" $enables
set_timing_derate -late 1.05
set enables_late [latest "macro enables, 5% late derate" $enables]

# RESET ORDER
# The derated clear at the macro enables, the macro's setup and the clock's uncertainty must
# fit between register edge k and macro edge k + 1, which comes the period less the macro
# clock's lead after it (plan, section Reset order of the memory test).
set clk_period [by_grade {133 7.518 150 6.666}]
set macro_lead_max 1.0
set macro_setup_max 1.0
set clk_uncertainty 0.225
set bound [expr {$clk_period - $macro_lead_max - $macro_setup_max - $clk_uncertainty}]
set verdict [expr {$enables_late <= $bound ? "PASS" : "FAIL"}]
puts [format "%s reset order: clear at the macro enables %.3f ns, at most %.3f ns at %.3f ns" \
  $verdict $enables_late $bound $clk_period]
if {$verdict ne "PASS"} {
  exit 1
}
