source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap
set block [ord::get_db_block]

# SUPPLY NETS
# The macros' array supply VDDARRAY! is the core supply here.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# REGIONS
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set centre_llx $core_urx
set centre_urx $core_llx
set column_top $core_lly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_top [expr {max($column_top, [microns [$box yMax]])}]
    if {[microns [$box xMin]] - $core_llx < 1.0} {
      set centre_llx [expr {min($centre_llx, [microns [$box xMax]])}]
    } else {
      set centre_urx [expr {max($centre_urx, [microns [$box xMin]])}]
    }
  }
}
if {$centre_llx >= $centre_urx} {
  set centre_llx $core_llx
  set centre_urx $core_urx
}

# Adds the straps of a set that fall inside a span, from the core's edge. A strap keeps a
# strap width clear of the span's ends, because one that straddles a macro's edge meets
# the macro grid's vias there and breaks the cut spacing rules.
proc add_straps {grid layer strap span_low span_high} {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  set margin [expr {1.5 * $width}]
  set first [expr {ceil(($span_low + $margin - $::base_low - [dict get $strap offset]) / $pitch)}]
  set offset [expr {[dict get $strap offset] + $first * $pitch}]
  # Each strap of the power net has one of the ground net half a pitch after it.
  set count [expr {int(floor(($span_high - $margin - $::base_low - $offset - $pitch / 2) / $pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset \
      -number_of_straps $count -extend_to_boundary
  }
}

# CORE GRID
# The logic gets no Metal5 straps. Metal5 runs parallel to the rails, so a strap there
# meets no rail and only shares current between TopMetal1 straps, which TopMetal2 does,
# while it takes Metal5 tracks from the router.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 runs north to south over the whole core. Over the centre a second set,
# a quarter pitch on, halves the distance between straps.
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $top1_strap width] \
  -pitch [dict get $top1_strap pitch] -offset [dict get $top1_strap offset] -extend_to_boundary
set base_low $core_llx
set dense_top1 [dict replace $top1_strap offset \
  [expr {[dict get $top1_strap offset] + [dict get $top1_strap pitch] / 4.0}]]
add_straps core TopMetal1 $dense_top1 $centre_llx $centre_urx
if {$top1_dense_over_columns} {
  add_straps core TopMetal1 $dense_top1 $core_llx $centre_llx
  add_straps core TopMetal1 $dense_top1 $centre_urx $core_urx
}

# TopMetal2 runs east to west, with a second set over the north band.
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $top2_strap width] \
  -pitch [dict get $top2_strap pitch] -offset [dict get $top2_strap offset] -extend_to_boundary
set base_low $core_lly
set dense_top2 [dict replace $top2_strap offset \
  [expr {[dict get $top2_strap offset] + [dict get $top2_strap pitch] / 4.0}]]
add_straps core TopMetal2 $dense_top2 $column_top $core_ury

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the macros' upright Metal4 supply pins.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $macro_strap width] \
  -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TAPS
# The chip's ring joins each rail at five TopMetal2 block pins: three on the south
# edge over TopMetal1 straps, two on the east edge at the ends of TopMetal2 straps.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]
set tap_layer [$tech findLayer TopMetal2]

# Returns the centre lines of a net's straps on a layer that reach an edge.
proc edge_straps {net layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$edge eq "south" && [$box yMin] == [$die yMin]} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {$edge eq "east" && [$box xMax] == [$die xMax]} {
        lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

proc add_tap {net box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set db_net [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $db_net $net]
    $bterm setIoType INOUT
    $bterm setSigType [$db_net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  odb::dbSBox_create [odb::dbSWire_create $db_net ROUTED] $layer $x1 $y1 $x2 $y2 STRIPE
}

set taps {}
foreach net [list $power_net $ground_net] {
  set straps [edge_straps $net TopMetal1 south]
  for {set tap 0} {$tap < $south_taps} {incr tap} {
    set x [nearest $straps [expr {$die_urx * ($tap + 0.5) / $south_taps}]]
    add_tap $net [list [expr {$x - $tap_width / 2}] 0 [expr {$x + $tap_width / 2}] $tap_depth]
    lappend taps [format "%-4s south x %8.2f" $net $x]
  }
  set straps [edge_straps $net TopMetal2 east]
  for {set tap 0} {$tap < $east_taps} {incr tap} {
    set y [nearest $straps [expr {$die_ury * ($tap + 0.5) / $east_taps}]]
    set half [expr {[dict get $top2_strap width] / 2}]
    add_tap $net [list [expr {$die_urx - $tap_depth}] [expr {$y - $half}] $die_urx [expr {$y + $half}]]
    lappend taps [format "%-4s east  y %8.2f" $net $y]
  }
}

# The south taps meet the TopMetal1 straps only by vias, which the grid of the
# wires now in place adds.
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# CHECKS
set faults 0
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file [stage_file pdn $net.errors]} message]} {
    puts "check_power_grid $net: $message"
    incr faults
  }
}

# REPORT
set counts [dict create]
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr counts "$net [[$box getTechLayer] getName]"
      }
    }
  }
}
set lines {}
foreach key [lsort [dict keys $counts]] {
  lappend lines [format "shapes %-16s %d" $key [dict get $counts $key]]
}
lappend lines [format "centre_um      %.2f to %.2f" $centre_llx $centre_urx]
lappend lines [format "north_band_um  %.2f to %.2f" $column_top $core_ury]
lappend lines "grid_faults    $faults"
write_report pdn [concat $lines $taps]
if {$faults > 0} {
  error "the power grid has faults"
}

save_stage pdn
