# Timing view of hsr_eval at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(EVAL_OUT)
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views
set_thread_count $thread_count

# Load one corner only, so that no arc takes another corner's delay
read_db $out/6_place.odb
read_timing_views $corner $repair_flavours

# Leave the clock port undriven: the top's tree drives it
set hsr_timing_view 1
read_constraints $func_sdc $out/reports/7_views_[string tolower $corner]_sdc.log
set_layers
estimate_parasitics -placement

set lib $views/hsr_eval_[string tolower $corner].lib
write_timing_model -library_name hsr_eval_[string tolower $corner] -cell_name hsr_eval $lib
derate_check_arcs $lib clk $view_setup_transition
puts "views: wrote $lib"
