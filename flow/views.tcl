source [file join [file dirname [info script]] config.tcl]

# One session writes one corner's timing view, one mode's constraints, or the netlists
# and abstract. With several corners loaded, a view takes another corner's
# clock-to-output and hides hold misses at the top.
set view [env_or VIEWS_CORNER netlist]
set final_db [env_or VIEWS_DB $build_dir/final/final.odb]
set views_dir [env_or VIEWS_DIR $build_dir/views]
set views_work [env_or VIEWS_WORK $build_dir/views_work]
file mkdir $views_dir $views_work
set_thread_count $threads

set view_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]
foreach mode {netlist func shift bist} {
  dict set view_libs $mode [dict get $corner_libs slow]
}
if {![dict exists $view_libs $view]} {
  error "VIEWS_CORNER is $view, not one of [dict keys $view_libs]"
}
foreach lib [dict get $view_libs $view] {
  read_liberty $lib
}
read_db $final_db
set ::clock_tree_built 1

# The router's timer reads some gates slower than sign-off's does. The tools' own
# settings that align the two come from a hook, if the make include names one.
if {[env_or VIEWS_TIMER_HOOK ""] ne ""} {
  source $::env(VIEWS_TIMER_HOOK)
}

# NETLISTS AND ABSTRACT
if {$view eq "netlist"} {
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views_dir/mtr.v
  write_verilog $views_dir/mtr_fill.v
  write_abstract_lef -bloat_occupied_layers $views_dir/mtr.lef
  exit
}

# MODE CONSTRAINTS
# Each mode's constraints as sign-off reads them, with the reference pins of the port
# budgets resolved on this layout.
if {$view in {func shift bist}} {
  read_sdc [file join [file dirname $sdc_file] mtr_$view.sdc]
  write_sdc -no_timestamp $views_dir/mtr_$view.sdc
  exit
}

# TIMING VIEW
# The timing view must not carry the slow library's input drivers into every arc, so
# it is written from a copy of the constraints without set_driving_cell.
set sdc_copy [file join $views_work constraints_$view]
file mkdir $sdc_copy
foreach source [glob [file join [file dirname $sdc_file] *.sdc]] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set handle [open [file join $sdc_copy [file tail $source]] w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
read_sdc [file join $sdc_copy [file tail $sdc_file]]

# PARASITICS
# Sign-off's parasitics, which the extraction session wrote beside the views.
read_spef $views_dir/mtr_$view.spef

write_timing_model -library_name mtr_$view -cell_name $design_top $views_dir/mtr_$view.lib
report_worst_slack -max
report_worst_slack -min
