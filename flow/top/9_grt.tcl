# Global routing of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/8_repair.odb
read_top_corners $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $reports/9_grt_sdc.log
set_top_layers

# Route signals on M2 to M7, above the partitions on M6 and M7
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Route long nets on the low-resistance layers first
# In run 13, tag_ready took 138 ps to cross the 110 um from its east pin to
# the drain in the strip.
puts "grt: global routing"
pin_access
global_route -congestion_iterations $congestion_iterations -resistance_aware \
  -congestion_report_file $reports/9_grt_congestion.rpt -verbose

# Repair with global-route parasitics, then route the changes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set arrivals $reports/9_grt_clock_arrivals.txt
close [open $arrivals w]
report_clock_arrivals routed $arrivals
set branches $reports/9_grt_clock_branches.txt
close [open $branches w]
report_clock_branches routed $branches
set held [hold_heavy_partition_nets 100]
puts "grt: repair_design"
global_route -start_incremental
repair_design -slew_margin $slew_margin

# Repair setup at SS and hold at both corners on global-route parasitics
puts "grt: repair_timing"
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold_macro_allowance $route_hold_margin $macro_route_hold_allowance
report_clock_arrivals repaired $arrivals

# Hold the clock tree in place while the repair cells are legalized
# Run 14 lost 50 ps of hold at SS between the hold repair and the end of the
# incremental route, from the macros into the drain.
set clock_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && [is_clock_cell $inst] ? $inst : [continue]}}]
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus PLACED }
puts "grt: held [llength $clock_cells] clock tree cells during legalization"
global_route -end_incremental -congestion_report_file $reports/9_grt_congestion_design.rpt
estimate_parasitics -global_routing
report_clock_arrivals rerouted $arrivals
report_clock_branches rerouted $branches

# Leave timing repair to the ECO on extracted parasitics
# The incremental route after repair_timing here stopped with GRT-0228 (an
# edge usage of 65535) on a top built with the macro lead buffers.
if {[llength $held]} {
  unset_dont_touch $held
}

# Fill the rows before detailed routing, so that the router sees the fill
puts "grt: filler placement"
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Report timing in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_timing_reports 9_grt $reports
report_cell_mix $reports/9_grt_cells.txt

write_db $out/9_grt.odb
puts "grt: wrote $out/9_grt.odb"
