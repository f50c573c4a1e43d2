source [file join [file dirname [info script]] common.tcl]

set start_db [env_or ECO_START build/mtr/final/final.odb]
set spef_dir [env_or ECO_SPEF_DIR build/eco/spef]
set cones_file [env_or ECO_CONES build/eco/cones/cones.tcl]

# SIGN-OFF PARASITICS
# The repair must see what 1.0's sign-off saw, so a missing file stops the stage rather than
# falling back to an own extraction.
set spef_files [dict create]
foreach corner [dict keys $corner_libs] {
  set found [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
  if {[llength $found] != 1} {
    error "no single sign-off SPEF for the $corner corner in $spef_dir (found: $found)"
  }
  dict set spef_files $corner [lindex $found 0]
}
if {![file isfile $cones_file]} {
  error "missing the cones of the changed registers, $cones_file"
}

# START DATABASE
set_thread_count $threads
read_libraries
read_db $start_db
set db [ord::get_db]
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
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}

# SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set macro_hold_uncertainty 0.15          ;# the SDC's 0.05 and a margin of 0.10
set hold_margin 0.03

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    foreach pin {A_CLK A_BIST_CLK} {
      lappend macro_clock_pins [sta::db_to_sta_pin [$inst findITerm $pin]]
    }
  }
}
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

proc timing_line {label} {
  return [format "%-8s wns_ns %.3f  tns_ns %.3f (slow)  hold_ns %.3f (fast) %.3f (slow)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
set lines [list "parasitics     1.0 sign-off SPEF from $spef_dir" [timing_line before]]

# SNAPSHOT
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

remove_fillers
global_route -start_incremental

# CONES
# The cones come from the synthesis of the patched RTL. Registers, macros and ports keep
# their names there, so each cone input is found in the database by its driver's name.
source $cones_file

proc eco_name {name} {
  set parts [split $name /]
  return [join [lreplace $parts end end eco[lindex $parts end]] /]
}

set cone_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "cone input port $name is not in the database"
    }
    dict set cone_nets $net [$bterm getNet]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cone input $name/$pin: no such instance in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cone input $name/$pin: no such pin in the database"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [eco_name $name]_$pin]
  }
  dict set cone_nets $net [$iterm getNet]
}

set added_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for cone cell $name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "cone cell [eco_name $name] clashes with an instance of the database"
  }
  lappend added_insts $inst
  foreach {pin net} $connections {
    if {![dict exists $cone_nets $net]} {
      dict set cone_nets $net [odb::dbNet_create $block [eco_name $net]]
    }
    [$inst findITerm $pin] connect [dict get $cone_nets $net]
  }
}

# Each changed register's D pin leaves its old net and takes the cone's output.
set old_nets {}
foreach sink $eco_sinks {
  lassign $sink name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  $iterm disconnect
  if {![dict exists $cone_nets $net]} {
    error "changed register $name: its cone does not drive $net"
  }
  $iterm connect [dict get $cone_nets $net]
}

# SWEEP
# Gates that drive nothing once the old cones are cut off go, back to registers and ports.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
    continue
  }
  set driven 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}

# PLACEMENT
# A new cell starts at the mean of the pins that it connects to, cone inputs and registers
# first, then its neighbours in the cone.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
foreach round {1 2 3 4} {
  foreach inst $added_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[$other_inst getPlacementStatus] eq "NONE" && $round == 1} {
          continue
        }
        lassign [pin_centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $sum_x / $count))}]
      set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $sum_y / $count))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "cone cell [$inst getName] has no placed neighbour"
  }
}

# Every start cell is locked, so that legalization moves only the new ones.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
lappend lines [timing_line changed]

# REPAIR
# Start cells are held as they are, so the repair can only add buffers and size new cells.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]]} {
    lappend start_cells [sta::db_to_sta_inst $inst]
  }
}
set_dont_touch $start_cells
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin
unset_dont_touch $start_cells
legalize
lappend lines [timing_line repaired]

# REROUTE
# Nets whose pins changed, moved or are new lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
set handle [open [stage_file final nets_touched.txt] w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE
set drc_file [stage_file final drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  legalize
  detailed_route -output_drc $drc_file -verbose 1
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement
set antenna_count [check_antennas -report_file [stage_file final antenna.rpt]]
# A loop is a ring of metal on one net: it changes no connection, so it is counted
# apart and does not fail the stage.
set wiring_total [sta::with_output_to_variable wiring_text {check_wiring -verbose}]
set loop_count [regexp -all -line {^Loop } $wiring_text]
set wiring_count [expr {$wiring_total - $loop_count}]
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# CHANGES
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} {
    continue
  }
  if {![dict exists $before_insts $name]} {
    lappend added $name
    continue
  }
  set before [dict get $before_insts $name]
  if {[lindex $before 0] ne $master} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
foreach {name items} [list added $added removed $removed resized $resized moved $moved] {
  set handle [open [stage_file final cells_$name.txt] w]
  puts $handle [join [lsort $items] \n]
  close $handle
}

# The router's patches are lost at extraction, so the layout is saved first.
save_stage final

extract_parasitics -for_timing
lappend lines [timing_line extracted] \
  "cone_cells     [llength $added_insts]" \
  "added_cells    [llength $added]" \
  "removed_cells  [llength $removed]" \
  "resized_cells  [llength $resized]" \
  "moved_cells    [llength $moved]" \
  "rerouted_nets  [dict size $touched]" \
  "antenna_rounds $antenna_rounds" \
  "antennas       $antenna_count" \
  "wiring_faults  $wiring_count (and $loop_count loops)" \
  "drc            $drc_count"
write_report final $lines
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [stage_file final worst_paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_file final worst_hold.rpt]

if {$antenna_count + $wiring_count + $drc_count > 0 || [llength $moved] > 0} {
  error "the layout after the change fails its checks; see [stage_file final final.rpt]"
}
