# Floorplan of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(EVAL_OUT)
set_thread_count $thread_count

# Read the netlist
read_cell_views
read_timing_views $synth_corner $synth_flavours
read_verilog $out/1_synth.v
link_design hsr_eval
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cell area with each flop at the size of its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regexp {^(.*)_(ASAP7_75t_S?L)$} [$master getName] -> base suffix
  if {[dict exists $scan_twins $base]} {
    set master [[ord::get_db] findMaster "[dict get $scan_twins $base]_$suffix"]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" [llength [$block getInsts]] $flops $cell_area]

# Size the core for the starting utilization at the aspect ratio
set core_area [expr {$cell_area / $core_utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert well taps and end caps
# A tap every 25 um, staggered by row, keeps every cell within 13 um of a tap
# along both wells, against the kit's 30 um.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Report the starting utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regexp {^(.*)_(ASAP7_75t_S?L)$} [$master getName] -> base suffix
  if {[dict exists $scan_twins $base]} {
    set master [[ord::get_db] findMaster "[dict get $scan_twins $base]_$suffix"]
  }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.1f%% with taps and scan flops" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
