source [file join [file dirname [info script]] config.tcl]

# One session writes one corner's timing view, or the netlist, abstract and
# constraints. With several corners loaded, a view takes another corner's
# clock-to-output and hides hold misses at the top.
set view [env_or VIEWS_CORNER netlist]
set final_db [env_or VIEWS_DB $build_dir/final/final.odb]
set views_dir [env_or VIEWS_DIR $build_dir/views]
file mkdir $views_dir
set_thread_count $threads

set view_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib] \
  netlist [dict get $corner_libs slow]]
if {![dict exists $view_libs $view]} {
  error "VIEWS_CORNER is $view, not one of [dict keys $view_libs]"
}
foreach lib [dict get $view_libs $view] {
  read_liberty $lib
}
read_db $final_db
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# NETLIST, ABSTRACT AND CONSTRAINTS
if {$view eq "netlist"} {
  read_sdc $sdc_file
  write_sdc -no_timestamp $views_dir/mtr.sdc
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views_dir/mtr.v
  write_abstract_lef -bloat_occupied_layers $views_dir/mtr.lef
  exit
}

# TIMING VIEW
# The timing view must not carry the slow library's input drivers into every arc, so
# it is written from a copy of the constraints without set_driving_cell.
set sdc_copy [file join $views_dir constraints_$view]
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

# The kit's extraction rules hold one model, so the slow and fast files carry the
# same parasitics and differ in the libraries alone.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
if {$view eq "typ"} {
  extract_parasitics -for_timing
} else {
  extract_parasitics
  write_spef $views_dir/mtr_$view.spef
  read_spef $views_dir/mtr_$view.spef
}
write_timing_model -library_name mtr_$view -cell_name $design_top $views_dir/mtr_$view.lib
report_worst_slack -max
report_worst_slack -min
