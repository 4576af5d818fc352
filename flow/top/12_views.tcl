# Timing view of hsr_top at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views
set_thread_count $thread_count

# Load one corner only, so that no arc takes another corner's delay
read_db $out/6_final.odb
read_top_timing $corner $repair_flavours

# Leave the clock ports undriven: the parent's tree drives them
set hsr_timing_view 1
set ::clock_tree_built 1
set ::env(HSR_MODE) func
read_constraints $top_sdc $out/reports/12_views_[string tolower $corner]_sdc.log

# Read the parasitics after the loads, which are timed wrongly otherwise
read_spef $out/6_final.spef

set lib $views/hsr_top_[string tolower $corner].lib
write_timing_model -library_name hsr_top_[string tolower $corner] -cell_name hsr_top $lib
derate_check_arcs $lib {clk aclk} $view_setup_transition
puts "views: wrote $lib"
