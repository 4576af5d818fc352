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

# Fill the rows before detailed routing, so that the router sees the fill
# Filled before global routing, the decap cells' obstructions overflowed the
# router's edge capacity (GRT-0228).
puts "grt: filler placement"
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Report timing with global-route parasitics
# Timing is repaired after detailed routing, on extracted parasitics. Repair
# here, with incremental rerouting at 75% utilization, congested the routing
# and took longer than a detailed route.
estimate_parasitics -global_routing
write_timing_reports 9_grt $reports
write_clock_reports 9_grt $reports
report_logic_mix $reports/9_grt_cells.txt

write_db $out/9_grt.odb
puts "grt: wrote $out/9_grt.odb"
