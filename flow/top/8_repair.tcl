# Timing repair of hsr_top after the clock tree

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/7_cts.odb
read_top_corners $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $reports/8_repair_sdc.log
set_top_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, capacitance and fanout
puts "repair: repair_design"
set held [hold_heavy_partition_nets 100]
repair_design
estimate_parasitics -placement

# Repair setup at SS, then hold at FF with a margin for extraction
puts "repair: repair_timing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "repair: repair_timing hold"
repair_timing -hold -hold_margin $hold_margin

if {[llength $held]} {
  unset_dont_touch $held
}

# Legalize
puts "repair: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_blocks
check_supplies

# Report timing in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_timing_reports 8_repair $reports
report_cell_mix $reports/8_repair_cells.txt

# Report hold at the macro inputs at the fast corner
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell" *] -filter "direction == input"]
tee -quiet -file $reports/8_repair_macro_hold.txt [list report_checks -path_delay min -corner $hold_corner \
  -to $macro_inputs -group_path_count 10 -endpoint_path_count 1 -digits 1]
tee -quiet -append -file $reports/8_repair_macro_hold.txt [list report_checks -path_delay min -corner $hold_corner \
  -to $macro_inputs -group_path_count 40 -endpoint_path_count 1 -format end -digits 1]
set worst ""
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
puts "repair: worst hold at the macro inputs $worst ps"

write_db $out/8_repair.odb
puts "repair: wrote $out/8_repair.odb"
