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

# DERATED ARCS
# The router writes the clock-to-output arcs at nominal delay while the checks hold the
# derates, so a parent would read every output up to 5% of its arc better than sign-off.
# Their delay tables are scaled here, the groups with an sdf_cond (early times) by the early
# factor and the others by the late one.
proc derate_group {lines early late} {
  set text [join $lines \n]
  if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge|combinational)\s*;} $text]} {
    return $lines
  }
  set factor [expr {[regexp {sdf_cond\s*:} $text] ? $early : $late}]
  set kept {}
  set table 0
  set values 0
  foreach line $lines {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*values\s*\(} $line]} {
      set values 1
    }
    if {$values} {
      set scaled ""
      set rest $line
      while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
        set numbers [lmap number [split [string range $rest {*}$inner] ,] {
          format %.5f [expr {[string trim $number] * $factor}]
        }]
        append scaled [string range $rest 0 [lindex $whole 0]] [join $numbers ,] \"
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
      }
      set line $scaled$rest
      if {[regexp {\)\s*;\s*$} $line]} {
        set values 0
      }
    } elseif {$table && [regexp {^\s*\}} $line]} {
      set table 0
    }
    lappend kept $line
  }
  return $kept
}

# Derates of the timer
set timer_sdc [file join $views_work timer_$view.sdc]
write_sdc -no_timestamp $timer_sdc
source [file join [file dirname [info script]] sdc_derates.tcl]
set derates [sdc_derates $timer_sdc]
foreach side {early late} {
  if {![dict exists $derates $side]} {
    dict set derates $side 1.0
  }
}
set early [dict get $derates early]
set late [dict get $derates late]

# Timing groups of the view
set lib_file $views_dir/mtr_$view.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![info exists views_early_note]} {
  error "the timer's hook gives no note that marks the early timing groups"
}
set note $views_early_note
if {[string first $note $text] < 0} {
  error "$lib_file does not say which timing groups hold early times"
}
set out {}
set group {}
set depth 0
foreach line [split $text \n] {
  if {$depth == 0} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
    } else {
      lappend out $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    lappend out {*}[derate_group $group $early $late]
  }
}
set derated "$note\n  /* Clock-to-output delays hold the derates: early $early, late $late. */"
set text [string map [list $note $derated] [join $out \n]]
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "mtr_$view.lib: clock-to-output delays derated by $early early and $late late"

report_worst_slack -max
report_worst_slack -min
