# Repair of the routed hsr_eval
#
# A small round ahead of the threshold-voltage swap: slew and hold only.
# Setup is left to the swap, which needs no routing; a round that repaired
# setup and held 12 ps of hold changed 373 nets of this dense partition, and
# its route did not converge (runs 11, 17 and 18). Hold is held to the 4 to
# 6 ps that flat timing takes from a block ('signoff help closing'), and slew
# to 10% under the limit. On run 18's route this round added 51 hold and 14
# slew buffers (129 nets), and its route did not converge either (run 20:
# 271 markers after the second iteration, then a pin without access).

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] common eco.tcl]
set out $::env(EVAL_OUT)
set eco_hold_margin 5
set eco_slew_margin 10
set reports $out/reports
set_thread_count $thread_count

read_db $out/10_route.odb
read_corner_views $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $func_sdc $reports/11_eco_sdc.log
set_layers

# Leave the scan enable's own paths out of repair
# Every mode holds scan_en constant, so no sign-off corner times them, and at
# global route they were half of the failing endpoints.
set_false_path -from [get_ports scan_en]

# Annotate both corners with the routing stage's extraction
# Extraction in this session would drop the router's patches, so it runs
# where the database has already been written.
foreach corner $cts_corners {
  read_spef -corner $corner $out/10_route.spef
}

# Hold the scan inputs 15 ps earlier than their functional budget
# Their budget counts from the mean clock arrival at the registers, which
# sign-off's shift mode puts later than the functional one: run 18's
# scan_in[7] held +9.6 ps at SS against the functional reference and -0.4 ps
# against the shift one. OpenSTA can't measure the shift reference here, since
# a clock gate whose test enable is held at 1 passes no rising edge in it
# ('signoff help closing') and every register of the partition sits behind one.
set_input_delay {*}[at_mean_arrival clk] -min 25 -add_delay [get_ports scan_in*]
write_timing_reports 11_eco_before $reports

# Count what is left to repair
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The SDC sets no fanout limit, and OpenSTA's fanout count crashes without one
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  $setup_slack $hold_slack $electrical]
if {$hold_slack >= $eco_hold_margin && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $out/11_eco.odb
  file copy -force $out/10_route.spef $out/11_eco.spef
  puts "eco: wrote $out/11_eco.odb"
  exit
}

# Delay the clock of port registers far ahead of the others
delay_early_port_registers 40 eco

# Repair with the extracted parasitics and route the changes
eco_repair_and_route -design 1 -slew_margin $eco_slew_margin -setup 0 -hold_margin $eco_hold_margin \
  -utilization $repair_utilization -fill $fill_cells -prefix $reports/11_eco \
  -iterations $route_end_iteration -failed $out/11_eco_failed.odb
set markers [eco_markers $reports/11_eco_drc.rpt]
puts "eco: $markers routing violations left"
if {$markers != 0} {
  write_db $out/11_eco_failed.odb
  error "eco: $markers routing violations left (see $reports/11_eco_drc.rpt)"
}

check_supply_pins
check_placement -verbose

write_db $out/11_eco.odb
puts "eco: wrote $out/11_eco.odb"

# Report with fresh extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/11_eco.spef
foreach corner $cts_corners {
  read_spef -corner $corner $out/11_eco.spef
}
write_timing_reports 11_eco $reports
report_logic_mix $reports/11_eco_cells.txt
