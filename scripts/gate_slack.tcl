source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

# Worst setup and hold slack at the enable pins of the register clock gates, by unit, at the
# slow and fast corners, on sign-off's parasitics of the final layout.
set def_file $::env(GATES_DEF)
set spef_dir $::env(GATES_SPEF_DIR)

read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_libs] {
  set found [glob -nocomplain -directory $spef_dir *$corner*.spef]
  if {[llength $found] != 1} {
    error "no single sign-off SPEF for $corner in $spef_dir"
  }
  read_spef -corner $corner [lindex $found 0]
}

set worst [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == $clock_gate_master"] {
  set name [get_full_name $cell]
  if {[string match *u_mem_cg* $name] || [string match spare_* $name]} {
    continue
  }
  set unit [lindex [split $name /] 0]
  set pin [get_pins $name/GATE]
  foreach {check corner} {max slow min fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
    if {$path eq ""} {
      error "no timed path to $name/GATE"
    }
    set slack [get_property $path slack]
    set key [list $unit $check]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $name]
    }
  }
}
puts [format "%-14s %9s %9s  %s" unit setup_ns hold_ns "worst setup gate"]
foreach unit [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
  lassign [dict get $worst [list $unit max]] setup gate
  lassign [dict get $worst [list $unit min]] hold
  puts [format "%-14s %9.3f %9.3f  %s" $unit $setup $hold $gate]
}
