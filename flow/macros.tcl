source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND THE MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {(u_(?:chip|out)_pair\d)\\?[./]u_ram([01])\\?[./]u_macro$} [$inst getName] -> pair ram]} {
    error "macro [$inst getName] is no pair's u_ram0 or u_ram1"
  }
  dict set macros $pair $ram [$inst getName]
}
set expected 0
dict for {column pairs} $macro_columns {
  foreach pair $pairs {
    foreach ram {0 1} {
      if {![dict exists $macros $pair $ram]} {
        error "no macro found for $pair/u_ram$ram"
      }
      incr expected
    }
  }
}
if {[dict size $macros] * 2 != $expected} {
  error "found macros of pairs [dict keys $macros], expected [dict values $macro_columns]"
}

# COLUMNS
set master [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set pair_step [expr {2 * $macro_height + $channel_width + $pair_gap}]
set column_x [dict create west $core_llx east [expr {$core_urx - $macro_width}]]

# u_ram0 is mirrored so that both pin edges face the channel.
set lines {}
set channels {}
dict for {column pairs} $macro_columns {
  set x [dict get $column_x $column]
  set y $core_lly
  foreach pair $pairs {
    set south [dict get $macros $pair 0]
    set north [dict get $macros $pair 1]
    set channel_y [expr {$y + $macro_height}]
    set north_y [expr {$channel_y + $channel_width}]
    place_macro -macro_name $south -location [list $x $y] -orientation MX -exact
    place_macro -macro_name $north -location [list $x $north_y] -orientation R0 -exact
    lappend channels [list $column $x $channel_y]
    lappend lines [format "%-28s %8.2f %8.2f MX" $south $x $y]
    lappend lines [format "%-28s %8.2f %8.2f R0" $north $x $north_y]
    set y [expr {$y + $pair_step}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Rows between two pairs reach the logic from one end only, 596 um deep, so they
# take no cells.
dict for {column pairs} $macro_columns {
  set x [dict get $column_x $column]
  for {set pair 1} {$pair < [llength $pairs]} {incr pair} {
    set top [expr {$core_lly + $pair * $pair_step}]
    create_blockage -region [list $x [expr {$top - $pair_gap}] [expr {$x + $macro_width}] $top]
  }
}

# Each channel's mouth carries its pair's buses to the centre, so it is kept sparse.
foreach channel $channels {
  lassign $channel column x y
  if {$column eq "west"} {
    set mouth_x [expr {$x + $macro_width - $mouth_depth}]
  } else {
    set mouth_x $x
  }
  create_blockage -max_density $mouth_density \
    -region [list $mouth_x $y [expr {$mouth_x + $mouth_depth}] [expr {$y + $channel_width}]]
}

# REPORT
set column_height [expr {[llength [dict get $macro_columns west]] * $pair_step - $pair_gap}]
set area [utilization]
write_report macros [concat [list \
  [format "macro_um       %.2f x %.2f" $macro_width $macro_height] \
  [format "column_um      %.2f x %.2f" $macro_width $column_height] \
  [format "channel_um     %.2f" $channel_width] \
  [format "pair_gap_um    %.2f" $pair_gap] \
  [format "centre_um      %.2f" [expr {$core_urx - $core_llx - 2 * $macro_width}]] \
  [format "north_band_um  %.2f" [expr {[microns [$core yMax]] - $core_lly - $column_height}]] \
  [format "rows           %d" [llength [$block getRows]]] \
  [format "utilization    %.1f%%" [dict get $area percent]] \
  "instance                            x_um     y_um orient"] $lines]

save_stage macros
