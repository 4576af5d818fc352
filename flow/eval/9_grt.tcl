# Global routing of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/8_repair.odb
read_corner_views $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $func_sdc $reports/9_grt_sdc.log
set_layers

# Route on M2 to M5 only, the partition's own layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "grt: global routing"
pin_access
set route_options [expr {$resistance_aware ? "-resistance_aware" : ""}]
global_route -congestion_iterations $congestion_iterations {*}$route_options \
  -congestion_report_file $reports/9_grt_congestion.rpt -verbose

# Repair with global-route parasitics, then route the changes
puts "grt: repair_design"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -max_utilization $repair_utilization
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports/9_grt_congestion_design.rpt

puts "grt: repair_timing"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports/9_grt_congestion_timing.rpt

# Fill the rows before detailed routing, so that the router sees the fill
puts "grt: filler placement"
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Report timing and the cell mix
estimate_parasitics -global_routing
write_timing_reports 9_grt $reports
write_clock_reports 9_grt $reports
report_cell_mix $reports/9_grt_cells.txt

write_db $out/9_grt.odb
puts "grt: wrote $out/9_grt.odb"
