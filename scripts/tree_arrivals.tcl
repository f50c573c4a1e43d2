source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

# Clock arrival at every clk register at slow, by the placement estimate on the tree stage's
# DEF or by extraction on the routed one, one register a line.
set def_file $::env(ARRIVALS_DEF)
set parasitics $::env(ARRIVALS_PARASITICS)   ;# estimate or extracted
set output $::env(ARRIVALS_OUT)

read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  # The timer takes extracted parasitics only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output.spef
  read_spef $output.spef
}

set handle [open $output w]
puts $handle "register\tarrival_ns\tleaf_driver\tleaf_net"
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {$master eq $macro_master || $master eq $clock_gate_master} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set driver_name [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
  # Spare flops behind a gate with its enable tied low have no clock.
  if {[catch {clock_arrival $pin $timing_corner} arrival]} {
    continue
  }
  puts $handle [format "%s\t%.4f\t%s\t%s" [get_full_name $inst] $arrival $driver_name [get_full_name $net]]
}
close $handle
