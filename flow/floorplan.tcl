source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_libraries
read_verilog $netlist
link_design $design_top
set ::scan_en_free 1
read_sdc $sdc_file

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# The kit's own track file misses the cells' pin grid on Metal1 to Metal5, so every
# layer gets 0.48 um in x and 0.42 um in y.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
dict for {layer grid} $top_tracks {
  lassign $grid pitch offset
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# REPORT
set block [ord::get_db_block]
set area [utilization]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    incr macros
  }
}
write_report floorplan [list \
  [format "die_um         %.2f x %.2f" $die_width $die_height] \
  [format "core_um        %.2f x %.2f (%.3f:1)" $core_width $core_height \
     [expr {$core_width / $core_height}]] \
  [format "core_area_um2  %.0f" [dict get $area core]] \
  [format "rows           %d of %d sites" [llength [$block getRows]] $core_sites] \
  [format "cells          %d" [expr {[llength [$block getInsts]] - $macros}]] \
  [format "macros         %d" $macros] \
  [format "cell_area_um2  %.0f" [dict get $area cells]] \
  [format "macro_area_um2 %.0f" [dict get $area macros]] \
  [format "utilization    %.1f%% (target %.0f%%)" [dict get $area percent] $target_utilization] \
  "signal_layers  $signal_min_layer-$signal_max_layer"]

save_stage floorplan
