# Placement of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts scan_stitch.tcl]
set out $::env(EVAL_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/5_scan.odb
read_timing_views $synth_corner $repair_flavours
set_dont_use $dont_use_cells
read_constraints $func_sdc $reports/6_place_sdc.log
set_layers

# Drop synthesis buffers, which the repair below rebuilds from placement
remove_buffers

# Place globally, timing driven
puts "place: global placement"
global_placement -timing_driven -density $place_density -skip_io

# Stitch the scan chains in placement order
scan_stitch $scan_flop_pattern $scan_chain_limit scan_in scan_out $reports/scan_chains.txt

# Stop on unconstrained endpoints, now that every scan input is driven
check_constraints $reports/6_place_check_setup.txt

# Repair slew, capacitance and fanout, with buffers at the ports
# The fanout limit is a repair setting of the flow, not a sign-off limit. It
# makes the forwarding selects and other wide nets into buffer trees, where
# slew repair alone strings buffers in series.
puts "place: repair_design"
estimate_parasitics -placement
buffer_ports
set_max_fanout $repair_fanout [current_design]
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Repair setup by sizing, buffering, cloning and SLVT swaps
puts "place: repair_timing"
repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS and the cell mix
estimate_parasitics -placement
write_timing_reports 6_place $reports
report_cell_mix $reports/6_place_cells.txt

write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog $out/6_place.v
puts "place: wrote $out/6_place.odb"
