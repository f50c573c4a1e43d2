source [file join [file dirname [info script]] .. flow common.tcl]

set def_file [env_or CLOCK_DEF build/mtr/final/final.def]
set sdc_file [env_or CLOCK_SDC constraints/mtr_func.sdc]
set spef_file [env_or CLOCK_SPEF ""]
set work_dir [env_or CLOCK_WORK build/checks/clock_tree]
set_thread_count [env_or CLOCK_THREADS 3]
file mkdir $work_dir

set lead_low [env_or CLOCK_LEAD_LOW 0.5]
set lead_high [env_or CLOCK_LEAD_HIGH 1.0]
set judged_corner slow

# Tree budgets of clk at the judged corner, each optional: insertion mean and skew over the
# registers in ns, and tree cells below the port.
set insertion_max [env_or CLOCK_INSERTION_MAX ""]
set skew_max [env_or CLOCK_SKEW_MAX ""]
set cells_max [env_or CLOCK_CELLS_MAX ""]
foreach budget [list $insertion_max $skew_max $cells_max] {
  if {$budget ne "" && ![string is double -strict $budget]} {
    puts "FAIL clock tree: budget '$budget' is no number"
    exit 1
  }
}
# Unused spare flops behind a spare gate whose enable is tied low have no clock in func. A
# used spare flop is a register like any other.
set spare_prefix [env_or CLOCK_SPARE_PREFIX spare_]
if {![string is double -strict $lead_low] || ![string is double -strict $lead_high] ||
    $lead_low >= $lead_high} {
  puts "FAIL clock tree: lead window '$lead_low' to '$lead_high' ns is no range"
  exit 1
}

# DESIGN
foreach path [list $def_file $sdc_file $tech_lef $cell_lef $macro_lef] {
  if {![file isfile $path]} {
    puts "FAIL clock tree: missing input $path"
    exit 1
  }
}
read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The timer takes extracted parasitics only through a SPEF, so the extraction is
# written out and read back.
if {$spef_file eq ""} {
  set spef_file [file join $work_dir mtr.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# ARRIVALS
# clock_arrival of the flow's common procedures takes the mid-point of the early and late
# arrival, so that the SDC's derates cancel.
proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# A net driven by a tie cell, directly or through repeaters.
proc tied {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A spare flop is unused while its D, SCD and SCE are tied and its Q drives nothing.
proc unused_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach pin {D SCD SCE} {
    if {![tied [[$inst findITerm $pin] getNet]]} {
      return 0
    }
  }
  set q [[$inst findITerm Q] getNet]
  return [expr {$q eq "NULL" || ([llength [$q getITerms]] == 1 && [llength [$q getBTerms]] == 0)}]
}

# Flop clock pins of a clock, without macros, clock gates and stopped unused spare flops.
set stopped_spares {}
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::macro_master || $master eq $::clock_gate_master} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match $::spare_prefix* $name] && [catch {clock_arrival $pin slow}]} {
      if {![unused_spare $name]} {
        puts "FAIL clock tree: $name is a used spare flop without a clock in func"
        exit 1
      }
      lappend ::stopped_spares $name
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# A register behind a clock gate, traced up through the tree's buffers and inverters.
proc behind_gate {pin} {
  set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_master} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
  -filter "name == A_CLK"]

# MEASURE
set lines {}
set failures 0
set register_mean [dict create]
foreach clock {clk reg_clk} {
  set pins [register_pins $clock]
  if {[llength $pins] == 0} {
    puts "FAIL clock tree: no registers on $clock"
    exit 1
  }
  foreach corner [dict keys $corner_libs] {
    lassign [summary [lmap pin $pins {clock_arrival $pin $corner}]] early mean late
    dict set register_mean $clock $corner $mean
    lappend lines [format "%-8s %-5s %5d registers  insertion %.3f / %.3f / %.3f ns  skew %.3f ns" \
      $clock $corner [llength $pins] $early $mean $late [expr {$late - $early}]]
    if {$clock eq "clk" && $corner eq $judged_corner} {
      if {$insertion_max ne "" && $mean > $insertion_max} {
        incr failures
        lappend lines [format "  insertion %.3f ns over the budget of %s ns" $mean $insertion_max]
      }
      if {$skew_max ne "" && $late - $early > $skew_max} {
        incr failures
        lappend lines [format "  skew %.3f ns over the budget of %s ns" [expr {$late - $early}] $skew_max]
      }
    }
    if {$clock eq "clk"} {
      set groups [dict create free {} gated {}]
      foreach pin $pins {
        dict lappend groups [expr {[behind_gate $pin] ? "gated" : "free"}] [clock_arrival $pin $corner]
      }
      dict for {group times} $groups {
        if {[llength $times] > 0} {
          lassign [summary $times] early mean late
          lappend lines [format "%-8s %-5s %5d %-5s     insertion %.3f / %.3f / %.3f ns  skew %.3f ns (reported)" \
            $clock $corner [llength $times] $group $early $mean $late [expr {$late - $early}]]
        }
      }
    }
  }
}
if {[llength $stopped_spares] > 0} {
  lappend lines [format "spare    %d unused flops with their clock stopped by a tied gate" \
    [llength $stopped_spares]]
}

# TREE CELLS
# Buffers, inverters, delay cells and clock gates below the clk port.
set tree_cells 0
set stages_max 0
set pending [list [list [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]] 0]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net depth
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master] && [get_property $pin name] in {A CLK}} {
      incr tree_cells
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending [list $next [expr {$depth + 1}]]
        }
      }
    } elseif {$depth > $stages_max} {
      set stages_max $depth
    }
  }
}
lappend lines [format "tree     clk   %5d cells (gates included), up to %d stages to a sink" \
  $tree_cells $stages_max]
if {$cells_max ne "" && $tree_cells > $cells_max} {
  incr failures
  lappend lines [format "  %d tree cells over the budget of %s" $tree_cells $cells_max]
}

if {[llength $macro_pins] != 12} {
  puts "FAIL clock tree: [llength $macro_pins] macro clock pins, not 12"
  exit 1
}
foreach corner [dict keys $corner_libs] {
  set reference [dict get $register_mean clk $corner]
  set arrivals {}
  foreach pin $macro_pins {
    set time [clock_arrival $pin $corner]
    lappend arrivals $time
    set lead [expr {$reference - $time}]
    if {$corner eq $judged_corner && ($lead < $lead_low || $lead > $lead_high)} {
      incr failures
      lappend lines [format "  %s leads by %.3f ns, outside %s to %s" \
        [get_full_name $pin] $lead $lead_low $lead_high]
    }
  }
  lassign [summary $arrivals] early mean late
  lappend lines [format "macro    %-5s %5d A_CLK pins  insertion %.3f / %.3f / %.3f ns  skew %.3f ns" \
    $corner [llength $macro_pins] $early $mean $late [expr {$late - $early}]]
  lappend lines [format "macro    %-5s lead on the mean clk register %.3f to %.3f ns%s" $corner \
    [expr {$reference - $late}] [expr {$reference - $early}] \
    [expr {$corner eq $judged_corner ? [format " (limit %s to %s)" $lead_low $lead_high] \
      : " (reported only)"}]]
}

# REPORT
set handle [open [file join $work_dir clock_tree.rpt] w]
puts $handle "insertion: earliest / mean / latest arrival"
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
if {$failures > 0} {
  puts "FAIL clock tree: $failures macro clock pins outside the lead window or tree figures over budget at $judged_corner"
  exit 1
}
puts "PASS clock tree: every macro clock pin leads the clk registers by $lead_low to $lead_high ns at\
  $judged_corner[expr {$insertion_max ne "" || $skew_max ne "" || $cells_max ne "" ? ", and the tree is within its budgets" : ""}]"
exit 0
