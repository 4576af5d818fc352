# Hand-off constraints of one level and mode

set flow [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow/common/procs.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the routed database at one corner with its extracted wires
if {$level eq "hsr_eval"} {
  source $flow/eval/settings.tcl
  source $flow/eval/backend.tcl
  set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  read_db $::env(HANDOFF_DB)
  read_timing_views $corner [concat $repair_flavours R]
} else {
  source $flow/top/settings.tcl
  source $flow/top/backend.tcl
  set sdc $top_sdc
  set ::env(HSR_MODE) $mode
  read_db $::env(HANDOFF_DB)
  read_top_timing $corner $repair_flavours
}
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints as the view stages do, clock ports undriven
set hsr_timing_view 1
set ::clock_tree_built 1
read_constraints $sdc $::env(HANDOFF_LOG)

# Write them with every port delay resolved to its reference register
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC) from $sdc in $mode"
