# Detailed routing of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/9_grt.odb
read_top_corners $cts_corners $repair_flavours
set_top_layers

# Route at a fixed thread count, so that the run repeats exactly
# Run 21 reached 2 markers after 15 iterations and held 1 or 2 through the
# next 32, each up to 10 minutes long, and was still routing when its session
# ended, so nothing of it was written. The route now ends after 20
# iterations, writes the database with what is left for the ECO stage, and
# reports its markers every 5 iterations.
set top_route_iterations [expr {min($route_end_iteration, 20)}]
puts "route: detailed routing on $thread_count threads, $top_route_iterations iterations at most"
detailed_route -output_drc $reports/10_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $top_route_iterations -verbose 1

# Check antennas and connect the supplies
puts "route: antenna check"
check_antennas -report_file $reports/10_route_antenna.txt
global_connect
check_supply_pins

# Count the router's markers
set markers 0
if {[file exists $reports/10_route_drc.rpt]} {
  set channel [open $reports/10_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $markers markers left by the router"

write_db $out/10_route.odb
puts "route: wrote $out/10_route.odb"

# Extract after writing the database, since extraction drops the router's
# patches
read_tree_constraints $reports/10_route_sdc.log
puts "route: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/10_route.spef
puts "route: wrote $out/10_route.spef"

# Clock arrivals on the extracted wires, for each corner, beside those of
# the global route stage
# Run 25's macro clock pins came about 100 ps later at FF in sign-off than
# the global route's estimate gave. The branch report names the stage
# whose delay grew.
foreach corner $cts_corners {
  read_spef -corner $corner $out/10_route.spef
}
set arrivals $reports/10_route_clock_arrivals.txt
close [open $arrivals w]
report_clock_arrivals extracted $arrivals
set branches $reports/10_route_clock_branches.txt
close [open $branches w]
report_clock_branches extracted $branches
