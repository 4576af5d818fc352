# Repair of the routed hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $out/11_eco.odb
  file copy -force $out/10_route.spef $out/11_eco.spef
  puts "eco: wrote $out/11_eco.odb"
  exit
}

# Record each instance's cell and place before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the extracted parasitics
puts "eco: repair"
remove_fillers
global_route -start_incremental
repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

# Legalize only the new and resized cells
# Every unchanged cell is locked, so that the routed neighbourhood stays.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [$inst getMaster] ne "NULL" \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Fill again before routing, since decap added after routing can break
# spacing to the wires
filler_placement $fill_cells
global_connect

# Reroute every net on a changed or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt
detailed_route -output_drc $reports/11_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

set report $reports/11_eco_drc.rpt
if {![file exists $report]} {
  write_db $out/11_eco_failed.odb
  error "eco: the router wrote no violation report"
}
set channel [open $report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers routing violations left"
if {$markers} {
  write_db $out/11_eco_failed.odb
  error "eco: $markers routing violations left (see $report)"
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
