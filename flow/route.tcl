source [file join [file dirname [info script]] common.tcl]

open_stage cts
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
scan_enable_exceptions

# SETTINGS
set layer_adjustments {
  Metal1 0.50
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set macro_hold_uncertainty 0.15          ;# the SDC's 0.05 and a margin of 0.10
set hold_margin 0.05
set setup_margin 0.05

# MACRO PINS
set macro_clock_pins {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
      lappend macro_clock_pins $pin
    } elseif {[$iterm isInputSignal]} {
      lappend macro_inputs $pin
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

# ROW ENDS BESIDE MACROS
# Rows end 2.08 um from a macro, and a cell's NWell reaches 0.3 um past the cell, which
# leaves 1.78 um of PWell to the macro's NWell where rule NW.b1 asks for 1.8 um (sign-off's
# DRC of run compact_layout_5). In releases 3.0 and 2.4 the site at such a row end is kept
# free.
if {$compact || $row_ends_free} {
  set keepout [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set row_ends 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach macro_box $macro_boxes {
      if {[$macro_box yMax] <= [$row_box yMin] || [$macro_box yMin] >= [$row_box yMax]} {
        continue
      }
      set gap_east [expr {[$macro_box xMin] - [$row_box xMax]}]
      set gap_west [expr {[$row_box xMin] - [$macro_box xMax]}]
      if {$gap_east >= 0 && $gap_east < $keepout} {
        create_blockage -region [list [microns [expr {[$row_box xMax] - $site_dbu}]] \
          [microns [$row_box yMin]] [microns [$row_box xMax]] [microns [$row_box yMax]]]
        incr row_ends
      }
      if {$gap_west >= 0 && $gap_west < $keepout} {
        create_blockage -region [list [microns [$row_box xMin]] [microns [$row_box yMin]] \
          [microns [expr {[$row_box xMin] + $site_dbu}]] [microns [$row_box yMax]]]
        incr row_ends
      }
    }
  }
  detailed_placement
  puts "row ends beside macros kept free: $row_ends"
}

# GLOBAL ROUTE
# Metal2 carries most of the pin access, so it keeps the most room in reserve.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file [stage_file route congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_file} message]} {
  write_report route [list "global_route   failed: $message" "congestion     $congestion_file"]
  error "global route overflows; the design stops here"
}
report_wire_length -summary -global_route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
set wns_global [worst_slack -max -corner slow]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
if {$repair_rules_after_timing} {
  repair_design
}
detailed_placement
global_route -end_incremental

# ANTENNAS ON GLOBAL ROUTES
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
set drc_file [stage_file route drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
if {$repair_rules_after_route} {
  source [file join [file dirname [info script]] route_repair.tcl]
}
set drc_count 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_count [check_antennas -report_file [stage_file route antenna.rpt]]
set wiring_total [sta::with_output_to_variable wiring_text {check_wiring -verbose}]
set loop_count [regexp -all -line {^Loop } $wiring_text]

# The router's patches are lost at extraction, so the layout is saved first.
save_stage route

# EXTRACTED TIMING
extract_parasitics -for_timing
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
  if {![$master isBlock] && [$master getName] ne $clock_gate_master} {
    lappend register_pins $pin
  }
}
set lead_lines {}
foreach corner [dict keys $corner_libs] {
  lappend lead_lines [format "macro_lead_ns  %.3f at %s (extracted)" \
    [expr {[mean_arrival $register_pins $corner] - [mean_arrival $macro_clock_pins $corner]}] $corner]
}
set area [utilization]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
write_report route [concat [list \
  [format "wns_global_ns  %.3f (slow, before repair on global routes)" $wns_global] \
  [format "wns_ns         %.3f (slow, extracted)" [worst_slack -max -corner slow]] \
  [format "tns_ns         %.3f (slow, extracted)" [total_negative_slack -max -corner slow]] \
  [format "hold_ns        %.3f (fast), %.3f (slow)" [worst_slack -min -corner fast] \
     [worst_slack -min -corner slow]] \
  [format "macro_hold_ns  %.3f (fast, with %.2f of uncertainty)" \
     [get_property [lindex [find_timing_paths -path_delay min -to $macro_inputs -corner fast] 0] slack] \
     $macro_hold_uncertainty] \
  "overflow       0" \
  "drc            $drc_count" \
  "antennas       $antenna_count" \
  "wiring_faults  [expr {$wiring_total - $loop_count}] (and $loop_count loops)" \
  [format "cells          %d" $cells] \
  [format "cell_area_um2  %.0f" [dict get $area cells]] \
  [format "utilization    %.1f%%" [dict get $area percent]]] $lead_lines]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
  -fields {slew capacitance fanout} > [stage_file route worst_paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
  > [stage_file route worst_hold.rpt]
