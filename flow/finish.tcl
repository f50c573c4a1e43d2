source [file join [file dirname [info script]] common.tcl]

open_stage route
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_file

# SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 20
# Decap cells break the kit's rule M1.b, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ANTENNAS
# Each round of repair costs a detailed route of the nets it touched.
set antennas_found [check_antennas]
set antenna_rounds 0
while {$antennas_found > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc [stage_file final antenna_route_drc.rpt] -verbose 1
  set antennas_found [check_antennas]
}

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement
set antenna_count [check_antennas -report_file [stage_file final antenna.rpt]]
# A loop is a ring of metal on one net: it changes no connection, so it is counted
# apart and does not fail the stage.
set wiring_total [sta::with_output_to_variable wiring_text {check_wiring -verbose}]
set loop_count [regexp -all -line {^Loop } $wiring_text]
set wiring_count [expr {$wiring_total - $loop_count}]
set drc_file [stage_file final drc.rpt]
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set grid_faults 0
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file [stage_file final grid_$net.rpt]}]} {
    incr grid_faults
  }
}

set fillers 0
set cells 0
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
    incr fillers
  } else {
    incr cells
  }
}
set area [utilization]
write_report final [list \
  "antenna_rounds $antenna_rounds" \
  "antennas       $antenna_count" \
  "wiring_faults  $wiring_count (and $loop_count loops)" \
  "drc            $drc_count" \
  "grid_faults    $grid_faults" \
  "floating_pins  $floating" \
  [format "cells          %d (and %d fill)" $cells $fillers] \
  [format "utilization    %.1f%% with fill" [dict get $area percent]]]

save_stage final

if {$antenna_count + $wiring_count + $drc_count + $grid_faults + $floating > 0} {
  error "the final layout fails its checks; see [stage_file final final.rpt]"
}
