# Placement of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/4_pdn.odb
read_top_timing $synth_corner $synth_flavours
set_dont_use $dont_use_cells
set_top_layers

# Read the functional constraints and check every endpoint
set ::env(HSR_MODE) func
read_constraints $top_sdc $reports/5_place_sdc.log
check_constraints $reports/5_place_check_setup.txt
check_blocks

# Free scan_en, which the functional mode holds at 0, so that repair buffers its
# net to every clock gate and partition and the shift paths are timed as well
unset_case_analysis [get_ports scan_en]

# Place globally, timing driven
set block [ord::get_db_block]
puts "place: global placement of [llength [$block getInsts]] instances"
global_placement -timing_driven -density $place_density -skip_io

# Repair slew, capacitance and fanout, with buffers at the ports
puts "place: repair_design"
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new buffers, then check blocks and supplies again
global_connect
check_blocks
check_supplies

# Report timing at SS in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_timing_reports 5_place $reports
tee -quiet -file $reports/5_place_worst.txt [list report_checks -path_delay max \
  -group_path_count 20 -endpoint_path_count 1 -format summary]
tee -quiet -file $reports/5_place_electrical.txt [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Measure the strip between the tag macro columns: its rows and the cells centred in it
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set strip_west [$die xMin]
set strip_east [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set strip_west [expr {max($strip_west, [$box xMax])}]
  } else {
    set strip_east [expr {min($strip_east, [$box xMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set overlap [expr {min([$box xMax], $strip_east) - max([$box xMin], $strip_west)}]
  if {$overlap > 0} {
    set row_area [expr {$row_area + double($overlap) * [$box dy]}]
  }
}
set strip_area 0.0
set total_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set total_area [expr {$total_area + $area}]
  incr cells
  set centre [expr {[lindex [$inst getLocation] 0] + [$master getWidth] / 2}]
  if {$centre >= $strip_west && $centre < $strip_east} {
    set strip_area [expr {$strip_area + $area}]
  }
}
set summary [open $reports/5_place_figures.txt w]
foreach {name value} [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  cells $cells \
  cell_area_um2 [format %.1f [expr {$total_area / $dbu / $dbu}]] \
  strip_um [format "%.3f-%.3f" [expr {double($strip_west) / $dbu}] [expr {double($strip_east) / $dbu}]] \
  strip_utilization_pct [format %.1f [expr {100.0 * $strip_area / $row_area}]]] {
  puts $summary "$name $value"
  puts "place: $name $value"
}
close $summary

write_db $out/5_place.odb
write_def $out/5_place.def
puts "place: wrote $out/5_place.odb"
