# Early and late factors of the plain set_timing_derate lines in an SDC file, as a dict with
# the sides it names. Anything else that derates is an error, since the views and the parent
# can only mirror one early and one late factor.
proc sdc_derates {sdc_file} {
  set handle [open $sdc_file]
  set derates [dict create]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_timing_derate\M} $line]} continue
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]
        || [dict exists $derates $side]} {
      close $handle
      error "$sdc_file derates other than by one early and one late factor: $line"
    }
    dict set derates $side $factor
  }
  close $handle
  return $derates
}
