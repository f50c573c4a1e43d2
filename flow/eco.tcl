source [file join [file dirname [info script]] common.tcl]

open_stage final
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
# A free scan_en would cross into the reg_clk chain; the shift mode times those paths.
set_false_path -from [get_ports $scan_enable_port] -to [get_clocks reg_clk]

# SETTINGS
set spef_dir [env_or ECO_SPEF_DIR build/signoff/mtr/parasitics]
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set macro_hold_uncertainty 0.15          ;# the SDC's 0.05 and a margin of 0.10
set hold_margin 0.03

proc timing_lines {label} {
  return [list \
    [format "%-8s wns_ns %.3f  tns_ns %.3f (slow)  hold_ns %.3f (fast) %.3f (slow)" $label \
       [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
       [worst_slack -min -corner fast] [worst_slack -min -corner slow]] \
    [format "%-8s slew %d  capacitance %d  fanout %d violations" $label \
       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
       [sta::max_fanout_violation_count]]]
}

# PARASITICS
# The sign-off extraction is taken where it exists for every corner, so the repair
# sees what sign-off saw.
set spef_files [dict create]
foreach corner [dict keys $corner_libs] {
  set found [glob -nocomplain -directory $spef_dir *$corner*.spef]
  if {[llength $found] == 1} {
    dict set spef_files $corner [lindex $found 0]
  }
}
if {[dict size $spef_files] == [dict size $corner_libs]} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics "sign-off SPEF from $spef_dir"
} else {
  extract_parasitics -for_timing
  set parasitics "own extraction (no sign-off SPEF for every corner in $spef_dir)"
}
set lines [concat [list "parasitics     $parasitics"] [timing_lines before]]

# The round repairs only where the layout misses, as sign-off would judge it.
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0
  || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
     + [sta::max_fanout_violation_count] > 0}]

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend macro_clock_pins [sta::db_to_sta_pin [$inst findITerm $pin]]
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

# SNAPSHOT
set snapshot [layout_snapshot]
set before_insts [dict get $snapshot insts]

# REPAIR
remove_fillers
global_route -start_incremental
if {$misses} {
  repair_design
  repair_timing -setup_margin 0 -hold_margin $hold_margin -skip_cell_moves
}

legalize_changed $snapshot
lassign [unroute_changed $snapshot] touched rerouted
global_route -end_incremental

# ROUTE
set drc_file [stage_file eco drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $drc_file -verbose 1
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
set antenna_count [check_antennas -report_file [stage_file eco antenna.rpt]]
# A loop is a ring of metal on one net: it changes no connection, so it is counted
# apart and does not fail the stage.
set wiring_total [sta::with_output_to_variable wiring_text {check_wiring -verbose}]
set loop_count [regexp -all -line {^Loop } $wiring_text]
set wiring_count [expr {$wiring_total - $loop_count}]
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# The router's patches are lost at extraction, so the layout is saved first.
save_stage eco

extract_parasitics -for_timing
set lines [concat $lines [timing_lines after] [list \
  "repaired       [expr {$misses ? "yes" : "no, nothing missed"}]" \
  "added_cells    $added" \
  "resized_cells  $resized" \
  "rerouted_nets  $rerouted of $touched touched" \
  "antenna_rounds $antenna_rounds" \
  "antennas       $antenna_count" \
  "wiring_faults  $wiring_count (and $loop_count loops)" \
  "drc            $drc_count"]]
write_report eco $lines
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [stage_file eco worst_paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_file eco worst_hold.rpt]

if {$antenna_count + $wiring_count + $drc_count > 0} {
  error "the layout after the change fails its checks; see [stage_file eco eco.rpt]"
}
