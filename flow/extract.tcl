source [file join [file dirname [info script]] config.tcl]

# The views' parasitics are extracted in OpenROAD from the final DEF, exactly as sign-off
# extracts them. The router's own extraction of the same layout gave 4% more capacitance.
set def_file [env_or EXTRACT_DEF $build_dir/final/final.def]
set views_dir [env_or VIEWS_DIR $build_dir/views]
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

# CUT RESISTANCES
# The technology LEF's resistance of each cut, which the layout stages replace by the
# platform's, ten times lower.
set cuts {}
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      lappend cuts $layer $ohms
    }
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $handle
if {![llength $cuts]} {
  error "no cut resistance in $tech_lef"
}
puts "cut resistances (ohm): $cuts"

# EXTRACTION
# The kit's rules hold one nominal model. Sign-off makes its RC corners from it by scaling
# capacitance, 12% up at slow and down at fast, through the SPEF's capacitance unit, and so
# do the views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner scale} $spef_cap_scale {
  set spef_file $views_dir/mtr_$corner.spef
  write_spef $spef_file
  set handle [open $spef_file]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit of 1 PF in $spef_file"
  }
  set handle [open $spef_file w]
  puts -nonewline $handle $text
  close $handle
}
