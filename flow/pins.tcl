source [file join [file dirname [info script]] common.tcl]

open_stage macros
set block [ord::get_db_block]

# PORTS BY INTERFACE
# Bus bits go least significant first.
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

proc ordered_pins {ports} {
  set pins {}
  foreach port $ports {
    if {![dict exists $::bits $port]} {
      error "port $port is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 [dict get $::bits $port]] {
      lappend pins [lindex $bit 1]
    }
    dict unset ::bits $port
  }
  return $pins
}

set north_pins [ordered_pins $north_ports]
set west_pins [ordered_pins $west_ports]
if {[dict size $bits] > 0} {
  error "ports on no edge: [dict keys $bits]"
}

# NORTH EDGE
set die [$block getDieArea]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]
set north_start $pin_corner_keepout
set north_step [expr {($die_urx - 2 * $pin_corner_keepout) / [llength $north_pins]}]
set position 0
foreach pin $north_pins {
  set x [expr {$north_start + ($position + 0.5) * $north_step}]
  set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_ury] \
    -force_to_die_boundary
  incr position
}

# WEST EDGE
# West pins stay in the north band, above the macro column, west to south in the
# order of the list.
set column_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_top [expr {max($column_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set west_top [expr {$die_ury - $pin_corner_keepout}]
set west_bottom [expr {$column_top + $west_pin_margin}]
set west_step [expr {($west_top - $west_bottom) / [llength $west_pins]}]
set position 0
foreach pin $west_pins {
  set y [expr {$west_top - ($position + 0.5) * $west_step}]
  set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr position
}

# REPORT
write_report pins [list \
  [format "north_pins     %d on %s, %.2f um apart" [llength $north_pins] $north_pin_layer $north_step] \
  [format "west_pins      %d on %s, %.2f um apart, y %.2f to %.2f um" [llength $west_pins] \
     $west_pin_layer $west_step $west_bottom $west_top] \
  "north_first    [lindex $north_pins 0]" \
  "north_last     [lindex $north_pins end]"]

save_stage pins
