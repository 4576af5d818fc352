# Parasitics and timing view of hsr_eval at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set reports $out/reports
set views $out/views
file mkdir $views
set_thread_count $thread_count

# Load one corner only, so that no arc takes another corner's delay
# The threshold-voltage swap puts RVT cells on hold paths, so the RVT
# flavour is read besides the two that repair uses.
read_db $out/6_final.odb
read_timing_views $corner [concat $repair_flavours R]

# Extract the routed wires
puts "views: extracting parasitics at $corner"
set_layers
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/hsr_eval_$name.spef
puts "views: wrote $views/hsr_eval_$name.spef"

# Leave the clock port undriven, since the top's tree drives it
set hsr_timing_view 1
set ::clock_tree_built 1
read_constraints $func_sdc $reports/13_views_${name}_sdc.log

# Read the parasitics again, since loads set after extraction are timed
# wrongly until then
read_spef $views/hsr_eval_$name.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints as read, for the parent
write_sdc -no_timestamp $views/hsr_eval_func_$name.sdc
puts "views: wrote $views/hsr_eval_func_$name.sdc"

set lib $views/hsr_eval_$name.lib
write_timing_model -library_name hsr_eval_$name -cell_name hsr_eval $lib
derate_check_arcs $lib clk $view_setup_transition
puts "views: wrote $lib"
