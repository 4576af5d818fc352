# Timing ECO of hsr_top on the routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] common eco.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/10_route.odb
read_top_corners $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $reports/11_eco_sdc.log
set_top_layers

# Time the routed wires, extracted where the database was written
foreach corner $cts_corners {
  read_spef -corner $corner $out/10_route.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The SDC sets no fanout limit, and OpenSTA's fanout count crashes without one
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations" \
  $setup $hold $electrical]

# Repair what the routed timing misses, and hold under its margin
# Slew and capacitance come first, on the extracted wires: run 46 routed one
# 120-load net (wire975, a BUFx24 that repair at global route had placed)
# to 0.47 ns of slew at SS and 0.52 ns at FF against the 0.32 ns limit,
# which the repair at global route, with its 25% slew margin, had passed.
# The new nets of the repair are estimated, not extracted, hence a margin.
set eco_slew_margin 10
if {$setup < 0 || $hold < $hold_margin || $electrical > 0} {
  eco_repair_and_route -design [expr {$electrical > 0}] -slew_margin $eco_slew_margin \
    -setup_margin $setup_margin -hold_margin $hold_margin -fill $fill_cells \
    -prefix $reports/11_eco -iterations $route_end_iteration -failed $out/11_eco_failed.odb \
    -markers $reports/10_route_drc.rpt
  check_supply_pins
} else {
  puts "eco: nothing to repair"

  # Route away what the capped route left
  # The route ends after 20 iterations (run 21 held one marker from the 41st
  # to the 48th), and its last markers come here.
  set route_markers [eco_markers $reports/10_route_drc.rpt]
  if {$route_markers < 0} {
    error "eco: the route wrote no marker report"
  }
  if {$route_markers > 0} {
    eco_clear_markers $reports/10_route_drc.rpt $reports/11_eco
    check_supply_pins
  }
}

write_db $out/11_eco.odb
puts "eco: wrote $out/11_eco.odb"
