# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# SLEW LIMIT
# Only a speed grade that asks for one sets it, below the Liberty default of 2.5 ns.
if {[info exists ::env(MAX_SLEW_NS)]} {
  set_max_transition $::env(MAX_SLEW_NS) [current_design]
}

# DERATES
# Every view in use, the macros' included, has slow, typical and fast corners, so 5% covers
# on-chip variation everywhere.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
