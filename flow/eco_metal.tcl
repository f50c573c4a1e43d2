source [file join [file dirname [info script]] common.tcl]

set start_db [env_or METAL_START build/mtr_150_gated/final/final.odb]
set spares_file [env_or METAL_SPARES eco/release_2_2/spares.tcl]

# START DATABASE
set_thread_count $threads
read_libraries
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_min_layer-$signal_max_layer

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
scan_enable_exceptions

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_adjustments {
  Metal1 0.50
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $spares_file
set snapshot [layout_snapshot]
set lines {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# Spares are dont_touch so that repair leaves them, and they give that up as they are used.
proc move_pin {inst_name pin net} {
  set iterm [find_iterm $inst_name $pin]
  [$iterm getInst] setDoNotTouch 0
  foreach touched [list $net [$iterm getNet]] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Repair buffers and inverter pairs spread the tie-high cell over the registers without
# reset, so a reset pin is constant when its net leads back through them to a tie cell. The
# core reset leads back to the synchronizer.
proc constant_net {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# NETS OF 2.1
set nets [dict create]
dict for {role found} $start_nets {
  lassign $found driver pin name
  set net [[find_iterm $driver $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    error "$role: $driver/$pin drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $name"
  }
  dict set nets $role $net
}

global_route -start_incremental

# SPARE GATES AND FLOPS
# A new net is made on first use.
set tie_nets [dict create]
foreach {inst_name pin role} $spare_pins {
  if {![dict exists $nets $role]} {
    if {[$block findNet $role] ne "NULL"} {
      error "net $role exists already in the start database"
    }
    dict set nets $role [odb::dbNet_create $block $role]
  }
  set old [[find_iterm $inst_name $pin] getNet]
  if {$old ne "NULL" && [string match *_tie_net [$old getName]]} {
    dict set tie_nets [$old getName] $old
  }
  move_pin $inst_name $pin [dict get $nets $role]
}
foreach {inst_name pin role} $moved_pins {
  move_pin $inst_name $pin [dict get $nets $role]
}

# RESET, SCAN ENABLE AND CHAIN OF THE USED FLOPS
set max_fanout 8                         ;# the library's limit, which sign-off applies
foreach {flop unit reset_kind} $used_flops {
  set spare [find_inst $flop]
  lassign [$spare getLocation] x y
  set nearest "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[string first "$unit\\/" [$inst getName]] != 0 || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    set chain [[$inst findITerm SCD] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$reset eq "NULL" || $chain eq "NULL" || $enable eq "NULL" || [constant_net $reset]
        || [loads $reset] >= $max_fanout || [loads $enable] >= $max_fanout} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $inst
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no reset register of $unit for $flop"
  }
  set next_name [$nearest getName]
  set old_reset [[$spare findITerm RESET_B] getNet]
  set chain_in [[$nearest findITerm SCD] getNet]
  if {$reset_kind eq "core"} {
    move_pin $flop RESET_B [[$nearest findITerm RESET_B] getNet]
  } elseif {![constant_net $old_reset]} {
    error "$flop has no reset in the RTL, but its reset pin is not on a tie net"
  }
  move_pin $flop SCE [[$nearest findITerm SCE] getNet]
  move_pin $flop SCD $chain_in
  move_pin $next_name SCD [[$spare findITerm Q] getNet]
  lappend lines [format "%-22s reset %s (was %s), scan enable %s, chain %s -> %s -> %s, %.1f um away" \
    $flop [[[$spare findITerm RESET_B] getNet] getName] [$old_reset getName] \
    [[[$spare findITerm SCE] getNet] getName] [$chain_in getName] $flop $next_name [microns $best_distance]]
}

# A tie net that loses every load stays on its tie cell. Sign-off takes a cell with no
# connection at all for a removed one.
dict for {name net} $tie_nets {
  if {[loads $net] == 0} {
    lappend lines "tie net unloaded   $name"
  }
}

# The changed nets, for the picture and the release record
set before_nets [dict get $snapshot nets]
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    lappend changed_nets $name
  }
}
set handle [open [stage_file final nets_changed.txt] w]
puts $handle [join [lsort $changed_nets] \n]
close $handle

# ROUTE
lassign [unroute_changed $snapshot] touched unrouted
global_route -end_incremental
set drc_file [stage_file final drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
lappend lines "nets_changed       $touched ($unrouted had wires)"

# CHECKS
check_placement
set antenna_count [check_antennas -report_file [stage_file final antenna.rpt]]
set wiring_total [sta::with_output_to_variable wiring_text {check_wiring -verbose}]
set loop_count [regexp -all -line {^Loop } $wiring_text]
set wiring_count [expr {$wiring_total - $loop_count}]
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}

# BASE LAYERS
# Every cell of 2.1 must keep its master, place and orientation, and none may come or go.
set before [dict get $snapshot insts]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne $now} {
    lappend changed $name
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend changed "cell count [llength [$block getInsts]] against [dict size $before]"
}
set area [utilization]
lappend lines \
  "antennas           $antenna_count" \
  "wiring_faults      $wiring_count (and $loop_count loops)" \
  "drc                $drc_count" \
  "floating_pins      $floating" \
  "cells_changed      [llength $changed]" \
  [format "utilization        %.1f%% with fill" [dict get $area percent]]

# The router's patches are lost at extraction, so the layout is saved first.
save_stage final

extract_parasitics -for_timing
foreach corner {slow fast} {
  lappend lines [format "%-18s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_report final $lines

if {$antenna_count + $wiring_count + $drc_count + $floating + [llength $changed] > 0} {
  error "the ECO layout fails its checks; see [stage_file final final.rpt]"
}
