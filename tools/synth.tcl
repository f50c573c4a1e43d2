set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_OUT)/reports
file mkdir $reports

# LIBRARIES
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# CELLS
# The kit's own flow bars these. The clock gate is still taken where the RTL instantiates it.
# A build with register clock gating frees the gate that it infers.
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
set barred {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use [lsearch -all -inline -not -exact $barred $clock_gate]
# Scan flops replace their plain twins after the floorplan, so synthesis uses none of them.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator /
# Modules are kept only to name the cells by unit; logic is still optimised across them.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every instantiated clock gate stays, also one whose enable synthesis finds always high.
set_dont_touch [get_cells -hierarchical u_cg]

# CLOCK GATING
# Registers that share an enable get one gate where they are at least SYNTH_CLOCK_GATE_BITS.
if {$clock_gate ne ""} {
  # A build that names the most registers behind one gate (release 2.3) takes that limit.
  set max_bits {}
  if {[info exists ::env(SYNTH_CLOCK_GATE_MAX_BITS)]} {
    set max_bits [list -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)]
  }
  set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_CLOCK_GATE_BITS) \
    -except [split $::env(SYNTH_CLOCK_GATE_EXCEPT) ,] {*}$max_bits
}

# BUILD
synthesize -stages $::env(SYNTH_OUT)/stages

# RESULTS
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 500 -format end > $reports/endpoints.txt
report_checks -path_count 40 > $reports/paths.txt
report_self_check > $reports/self_check.txt

# CELLS BY UNIT
# A unit is the first level of an instance name. Cells of the top itself count as "top".
set kinds {all logic register buffer_or_tie macro}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
  set master [get_property $cell ref_name]
  set kind logic
  if {[regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
    set kind buffer_or_tie
  } elseif {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    set kind register
  }
  foreach key [list $unit total] {
    incr count($key,all)
    incr count($key,$kind)
    set seen($key) 1
  }
}

# Setup slack of every register input by unit, as the estimate of this run sees it.
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set unit [expr {[string first / $name] == [string last / $name] ? "top" : [lindex [split $name /] 0]}]
  set slack [get_property $pin slack_max]
  if {$slack > 1e20} continue
  foreach key [list $unit total] {
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
      set worst_pin($key) $pin
    }
    if {$slack < 0} {
      incr failing($key)
    }
  }
}

set handle [open $reports/summary.txt w]
puts $handle [format "%-16s %8s %8s %8s %8s %8s %9s %8s" unit {*}$kinds worst_ns failing]
foreach unit [concat [lsort [lsearch -all -inline -not [array names seen] total]] total] {
  set slack [expr {[info exists worst($unit)] ? [format %.3f $worst($unit)] : "-"}]
  puts $handle [format "%-16s %8d %8d %8d %8d %8d %9s %8d" $unit \
    {*}[lmap kind $kinds { expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0} }] \
    $slack [expr {[info exists failing($unit)] ? $failing($unit) : 0}]]
}
puts $handle "cells without buffers and ties: [expr {$count(total,all) - $count(total,buffer_or_tie)}]"
puts $handle "worst setup slack (ns): [worst_slack -max]"
puts $handle "total negative slack (ns): [total_negative_slack -max]"
close $handle

# The latest path into each unit, for the owners of the RTL.
file delete $reports/worst_by_unit.txt
foreach unit [lsort [array names worst_pin]] {
  if {$unit ne "total"} {
    report_checks -to $worst_pin($unit) >> $reports/worst_by_unit.txt
  }
}
