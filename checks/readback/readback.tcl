source [file join [file dirname [info script]] .. .. flow config.tcl]

set corner [env_or READBACK_CORNER slow]
set views_dir [env_or READBACK_VIEWS build/mtr/views]
set signoff_dir [env_or READBACK_SIGNOFF build/signoff/mtr]
set work_dir [env_or READBACK_WORK build/checks/readback]
set here [file dirname [info script]]
set_thread_count [env_or READBACK_THREADS 4]
file mkdir $work_dir

set cell_libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib]
if {![dict exists $cell_libs $corner]} {
  puts "FAIL readback: READBACK_CORNER is $corner, not one of [dict keys $cell_libs]"
  exit 1
}
set block_lef $views_dir/mtr.lef
set block_lib $views_dir/mtr_$corner.lib
set cell_lib $platform_dir/lib/[dict get $cell_libs $corner]
set block_sdc $views_dir/mtr_func.sdc
set signoff_timing [glob -nocomplain -types d $signoff_dir/timing/func/${corner}_*]
if {[llength $signoff_timing] != 1} {
  puts "FAIL readback: no single $corner corner in $signoff_dir/timing/func"
  exit 1
}
set signoff_facts [lindex $signoff_timing 0]/sta.tsv
foreach path [list $tech_lef $cell_lef $block_lef $cell_lib $block_lib $block_sdc $signoff_facts \
    $here/parent.v $here/parent.sdc] {
  if {![file isfile $path]} {
    puts "FAIL readback: missing input $path"
    exit 1
  }
}

# BUDGET REFERENCE
# Derates of the func mode
source [file join $here .. .. flow sdc_derates.tcl]
if {[catch {sdc_derates $block_sdc} derate]} {
  puts "FAIL readback: $derate"
  exit 1
}
if {[dict size $derate] != 2} {
  puts "FAIL readback: $block_sdc holds no early and late derate"
  exit 1
}
set ::readback_derate(early) [dict get $derate early]
set ::readback_derate(late) [dict get $derate late]

# Early and late reference arrivals
set handle [open $signoff_facts]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference" && [llength $fields] == 4} {
    lassign $fields - clock pin arrival
    set middle [expr {($::readback_derate(early) + $::readback_derate(late)) / 2.0}]
    set ::readback_arrival($clock,early) [expr {$arrival * $::readback_derate(early) / $middle}]
    set ::readback_arrival($clock,late) [expr {$arrival * $::readback_derate(late) / $middle}]
    set ::readback_reference($clock) [list $pin $arrival]
  }
}
close $handle

# Budgets for compare.py
set handle [open $work_dir/budgets_$corner.tsv w]
puts $handle [join [list derate $::readback_derate(early) $::readback_derate(late)] \t]
foreach clock {clk reg_clk} {
  if {![info exists ::readback_reference($clock)]} {
    puts "FAIL readback: $signoff_facts has no reference arrival of $clock"
    exit 1
  }
  puts $handle [join [list $clock {*}$::readback_reference($clock)] \t]
  puts [format "budgets on %s from %s: early %.3f ns, late %.3f ns" $clock \
    [lindex $::readback_reference($clock) 0] $::readback_arrival($clock,early) \
    $::readback_arrival($clock,late)]
}
close $handle

# PARENT
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $cell_lib
read_liberty $block_lib
read_verilog $here/parent.v
link_design mtr_parent
read_sdc $here/parent.sdc

# ROUTER'S PINS
# One line a pin: name, direction, layers, and the centre of the bounding box of its shapes
# in microns.
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "FAIL readback: $block_lef holds no $design_top"
  exit 1
}
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set handle [open $work_dir/lef_pins.tsv w]
foreach mterm [$master getMTerms] {
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend layers [$layer getName]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes]} {
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2.0 / $micron}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2.0 / $micron}]
    set centre [format "%.3f\t%.3f" $x $y]
  } else {
    set centre "-\t-"
  }
  puts $handle [join [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
    [join [lsort -unique $layers] ,] $centre] \t]
}
close $handle
puts "router: [llength [$master getMTerms]] pins of $design_top in $block_lef"

# TIMER'S PINS
# One line a pin: name, direction, and its arcs as role and related pin. The model repeats
# each clock-to-output arc, once for early and once for late times, so repeats are dropped.
# OpenROAD leaves the clock tree arcs without a from pin and fails on their full name, so
# such an arc is related to its own pin.
set block_cell [lindex [get_lib_cells */$design_top] 0]
set arcs {}
foreach arc_set [$block_cell timing_arc_sets] {
  set target [get_name [$arc_set to]]
  set from [$arc_set from]
  set entry "[$arc_set role]:[expr {$from eq "NULL" ? $target : [get_name $from]}]"
  if {![dict exists $arcs $target] || $entry ni [dict get $arcs $target]} {
    dict lappend arcs $target $entry
  }
}
# OpenROAD lists each bus as a pin besides its bits.
set lib_pins [lmap pin [get_lib_pins -of_objects $block_cell] {
  expr {[$pin is_bus] ? [continue] : $pin}
}]
set handle [open $work_dir/lib_pins_$corner.tsv w]
foreach pin $lib_pins {
  set name [get_name $pin]
  set found [expr {[dict exists $arcs $name] ? [join [dict get $arcs $name] ,] : "-"}]
  puts $handle [join [list $name [get_property $pin direction] $found] \t]
}
close $handle
puts "timer: [llength $lib_pins] pins of [get_full_name $block_cell] in $block_lib"

# PORT SLACK
# Worst setup and hold slack of the paths through each block pin, with the parent's
# clocks propagated into the model.
set handle [open $work_dir/slack_$corner.tsv w]
foreach pin [get_pins u_mtr/*] {
  set name [get_property $pin lib_pin_name]
  puts $handle [join [list $name [get_property $pin direction] \
    [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $handle
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CLOCK PINS
# Arrival and slew of the rising edge at the block's clock pins, where the model's clock
# tree arcs start.
set handle [open $work_dir/clocks_$corner.tsv w]
foreach clock {clk reg_clk} {
  set pin [get_pins u_mtr/$clock]
  puts $handle [join [list $clock [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]] \t]
}
close $handle

# PATHS
set report $work_dir/paths_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 >> $report
puts "readback $corner: listings and paths in $work_dir"
