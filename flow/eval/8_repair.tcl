# Timing repair of hsr_eval after the clock tree

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/7_cts.odb
read_corner_views $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $func_sdc $reports/8_repair_sdc.log
set_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "repair: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints miss before repair"

# Buffer the scan enable and other nets that were constant in placement
# Delay the clock of port registers far ahead of the others
delay_early_port_registers $tree_skew_lead repair
estimate_parasitics -placement

# Size up the scan flops on slow nets ahead of buffering
size_scan_drivers $scan_driver_slew
estimate_parasitics -placement

puts "repair: repair_design"
set_max_fanout $repair_fanout [current_design]
repair_design -max_utilization $repair_utilization -slew_margin $tree_slew_margin
estimate_parasitics -placement

# Repair setup at SS, then hold at FF with a margin for extraction
puts "repair: repair_timing setup"
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 \
  -max_utilization $repair_utilization

# Repair setup once more where the first call gave up
# The first call stops after about two moves an endpoint (RSZ-0062), which
# left about 500 endpoints failing on the partition with the depth exponent.
if {[sta::worst_slack_cmd max] < 0} {
  puts "repair: repair_timing setup, second call"
  repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 \
    -max_utilization $repair_utilization
}
puts "repair: repair_timing hold"
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $repair_utilization

# Legalize
puts "repair: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# Report timing, the tree and the cell mix
estimate_parasitics -placement
write_timing_reports 8_repair $reports
write_clock_reports 8_repair $reports
report_cell_mix $reports/8_repair_cells.txt

write_db $out/8_repair.odb
puts "repair: wrote $out/8_repair.odb"
