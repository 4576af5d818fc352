# Repair of the routed hsr_eval
#
# A small round ahead of the threshold-voltage swap: slew only.
# Setup and hold are left to the swap, which needs no routing and since run
# 22 slows hold paths with RVT cells. A round that repaired setup and held
# 12 ps of hold changed 373 nets of this dense partition, and its route did
# not converge (runs 11, 17 and 18). On run 18's route a round of slew with a
# 10% margin and hold with 5 ps added 51 hold and 14 slew buffers (129 nets),
# and its route did not converge either (run 20: 271 markers after the second
# iteration, then a pin without access). A round of slew alone with a 5%
# margin (run 24: 4 buffers, 8 nets) stopped on the same kept pin without
# access as run 20, and after that pin's nets were cleared the router's first
# iteration stood at 295 markers, so the markers do not come from the
# changed cells. The round is off by default (EVAL_ECO=0).

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] common eco.tcl]
set out $::env(EVAL_OUT)
set eco_slew_margin 5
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

write_timing_reports 11_eco_before $reports

# Count what is left to repair
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The SDC sets no fanout limit, and OpenSTA's fanout count crashes without one
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  $setup_slack $hold_slack $electrical]
if {$electrical == 0} {
  puts "eco: nothing to repair"
  write_db $out/11_eco.odb
  file copy -force $out/10_route.spef $out/11_eco.spef
  puts "eco: wrote $out/11_eco.odb"
  exit
}

# Delay the clock of port registers far ahead of the others
delay_early_port_registers 40 eco

# Repair with the extracted parasitics and route the changes
eco_repair_and_route -design 1 -slew_margin $eco_slew_margin -setup 0 -hold 0 \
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
