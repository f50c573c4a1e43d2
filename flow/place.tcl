source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set block [ord::get_db_block]
# scan_en stays free in the constraints, so that shift paths are timed too.
set ::scan_en_free 1
# The flow stops on a constraint that names an object the netlist lacks.
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "the constraints name objects that the netlist lacks"
}
scan_enable_exceptions
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# UNCONSTRAINED ENDPOINTS
# Checked once the chains are stitched, since unstitched scan pins have no arrival. The
# first stage of a synchronizer is bounded by set_max_delay alone, which check_setup
# counts as unconstrained, so those endpoints are let through and every other one stops
# the flow.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set unconstrained {}
foreach line [split $setup_messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [string match "*/stage_first*" $name]} {
    continue
  }
  lappend unconstrained $name
}
puts -nonewline $setup_messages
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] endpoints or clocks fail check_setup: [lrange $unconstrained 0 9]"
}

# SPARE CELLS
# Added before repair, so that the nets they join are buffered with the rest.
if {$spares} {
  source [file join [file dirname [info script]] spares.tcl]
}

# RESET TREE AND RESET TIES
if {$reset_tree} {
  source [file join [file dirname [info script]] reset_tree.tcl]
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# Counts the buffers and inverters below the port, and the largest fanout among them.
proc fanout_tree {net depth} {
  set loads 0
  set buffers 0
  set widest 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
      lassign [fanout_tree $next [expr {$depth + 1}]] sub_buffers sub_widest sub_deepest
      set buffers [expr {$buffers + 1 + $sub_buffers}]
      set widest [expr {max($widest, $sub_widest)}]
      set deepest [expr {max($deepest, $sub_deepest)}]
    }
  }
  return [list $buffers [expr {max($widest, $loads)}] $deepest]
}
lassign [fanout_tree [[$block findBTerm $scan_enable_port] getNet] 0] \
  scan_buffers scan_fanout scan_depth

# TIMING
# Sign-off's func mode holds scan_en low, so the figures are taken that way. The slack
# with scan_en free is kept for the shift paths.
estimate_parasitics -placement
set free_wns [worst_slack -max -corner $timing_corner]
set_case_analysis 0 [get_ports $scan_enable_port]
set wns [worst_slack -max -corner $timing_corner]
set tns [total_negative_slack -max -corner $timing_corner]
set hold [worst_slack -min -corner fast]
report_checks -path_delay max -corner $timing_corner -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 3 > [stage_file place worst_paths.rpt]

# The unit is the first level of the instance's name, or the port.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[regexp {^([^./]+)[./]} $inst -> unit]} {
    return $unit
  }
  return top
}

proc location_of {pin} {
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [[lindex [$bterm getBPins] 0] getBBox]
  }
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
}

proc distance {from to} {
  set a [location_of $from]
  set b [location_of $to]
  return [microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
}

# Splits a path's data arrival into cell and wire delay.
proc path_delays {path} {
  set cell 0.0
  set wire 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property [get_property $point pin] direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr levels
      }
    }
    set previous $arrival
  }
  return [list $levels $cell $wire]
}

set paths [find_timing_paths -path_delay max -corner $timing_corner \
  -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack]
set by_unit [dict create]
set detail {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key [list 0 $slack]
  }
  lassign [dict get $by_unit $key] count worst
  dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}]]
  if {[llength $detail] < 20} {
    lassign [path_delays $path] levels cell wire
    lappend detail [format "%8.3f %3d %6.2f %6.2f %7.0f  %s -> %s" $slack $levels $cell $wire \
      [distance $start $end] [get_full_name $start] [get_full_name $end]]
  }
}
set unit_lines {}
foreach entry [lsort -real -index 2 [lmap {key value} $by_unit {concat [list $key] $value}]] {
  lassign $entry key count worst
  lappend unit_lines [format "%8.3f %5d  %s" $worst $count $key]
}
set handle [open [stage_file place paths_by_unit.rpt] w]
puts $handle "Worst $worst_paths setup endpoints at the $timing_corner corner, by start and end unit"
puts $handle "   worst count  start -> end"
puts $handle [join $unit_lines \n]
puts $handle ""
puts $handle "   slack lvl cell_ns wire_ns dist_um  start -> end"
puts $handle [join $detail \n]
close $handle

# REPORT
set area [utilization]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
write_report place [concat [list \
  [format "wns_ns         %.3f (goal %.2f)" $wns $wns_goal] \
  [format "tns_ns         %.3f" $tns] \
  [format "hold_ns        %.3f (fast corner, ideal clocks)" $hold] \
  [format "free_wns_ns    %.3f (scan_en free)" $free_wns] \
  [format "cells          %d" $cells] \
  [format "cell_area_um2  %.0f" [dict get $area cells]] \
  [format "utilization    %.1f%%" [dict get $area percent]] \
  [format "scan_en_tree   %d buffers, %d levels, largest fanout %d (limit %d)" \
     $scan_buffers $scan_depth $scan_fanout $max_fanout]] $chain_lines]

save_stage place placed
# The last netlist before the tree, for the equivalence check
write_verilog [stage_file place placed.v]
