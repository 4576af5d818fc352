# Detailed routing of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/9_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Route with the thread count pinned, so that runs repeat exactly
puts "route: detailed routing"
detailed_route -output_drc $reports/10_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

# Stop on any router violation left
set report $reports/10_route_drc.rpt
if {![file exists $report]} {
  write_db $out/10_route_failed.odb
  error "route: the router wrote no violation report"
}
set channel [open $report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers violations left"
if {$markers} {
  write_db $out/10_route_failed.odb
  error "route: $markers violations left (see $report)"
}

# Check antennas, although the kit states no antenna rules
puts "route: check_antennas"
check_antennas -report_file $reports/10_route_antennas.txt

global_connect
check_supply_pins

write_db $out/10_route.odb
puts "route: wrote $out/10_route.odb"

# Extract after writing the database, since extraction drops the router's
# patches, and report both corners
read_corner_views $cts_corners $repair_flavours
read_tree_constraints $func_sdc $reports/10_route_sdc.log
set_layers
puts "route: extracting parasitics"
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/10_route.spef
foreach corner $cts_corners {
  read_spef -corner $corner $out/10_route.spef
}
write_timing_reports 10_route $reports
write_clock_reports 10_route $reports
report_logic_mix $reports/10_route_cells.txt
