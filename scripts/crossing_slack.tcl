# Worst slack of the paths between clk and aclk, at each end of the skew window
#
# Reads the routed top at one corner (TOP_OUT, CROSSING_CORNER), with the
# flow's parasitics and the top's constraints in func (CROSSING_DB and
# CROSSING_SPEF name another database, or 'placement' for estimated wires), and reports the worst
# setup and hold slack from clk to aclk and from aclk to clk in four cases:
#   sdc    the constraints as read, whose inter-clock uncertainty gives each
#          check the end of the window that binds it
#   none   the clocks' own uncertainty, aclk at clk's phase (no window)
#   early  the clocks' own uncertainty, aclk 'aclk_early' ps ahead of clk
#   late   the clocks' own uncertainty, aclk 'aclk_late' ps behind clk
# The window is the constraints' aclk_early and aclk_late. Constraints that do
# not define them (those of release 1.0) take CROSSING_WINDOW="early late" ps.
# A case with no path between the clocks is an error, never a blank.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common procs.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top settings.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top backend.tcl]
set out $::env(TOP_OUT)
set corner $::env(CROSSING_CORNER)
set_thread_count $thread_count

set db [expr {[info exists ::env(CROSSING_DB)] ? $::env(CROSSING_DB) : "$out/6_final.odb"}]
set spef [expr {[info exists ::env(CROSSING_SPEF)] ? $::env(CROSSING_SPEF) : "$out/6_final.spef"}]
read_db $db
read_top_timing $corner $repair_flavours
set ::clock_tree_built 1
set ::env(HSR_MODE) func
file mkdir $out/reports
read_constraints $top_sdc $out/reports/crossing_[string tolower $corner]_sdc.log
if {$spef eq "placement"} {
  set_top_layers
  estimate_parasitics -placement
} else {
  read_spef $spef
}
puts "crossings: $db with parasitics from $spef"

# The clocks' own uncertainty and the window, from the constraints' text
set channel [open $top_sdc]
set text [read $channel]
close $channel
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) \\\[all_clocks\\\]\$" $text -> own($check)]} {
    error "crossings: no $check uncertainty for all clocks in $top_sdc"
  }
}
if {[regexp -line {^set aclk_early ([0-9.]+)$} $text -> early] && [regexp -line {^set aclk_late ([0-9.]+)$} $text -> late]} {
  set source "the constraints"
} elseif {[info exists ::env(CROSSING_WINDOW)] && [llength $::env(CROSSING_WINDOW)] == 2} {
  lassign $::env(CROSSING_WINDOW) early late
  set source "CROSSING_WINDOW"
} else {
  error "crossings: $top_sdc defines no aclk_early and aclk_late, and CROSSING_WINDOW is not set"
}
puts [format "crossings: corner %s, window %.1f ps early to %.1f ps late (from %s)" $corner $early $late $source]

# Worst slack, endpoint and startpoint of one direction and check
proc worst_crossing {from to check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "crossings: no $check path from $from to $to"
  }
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc own_uncertainty {} {
  foreach {from to} {clk aclk aclk clk} {
    set_clock_uncertainty -from $from -to $to -setup $::own(setup)
    set_clock_uncertainty -from $from -to $to -hold $::own(hold)
  }
}

# The constraints as read first, then the clocks' own uncertainty with aclk moved
foreach {case latency} [list sdc 0 none 0 early [expr {-$early}] late $late] {
  if {$case ne "sdc"} {
    own_uncertainty
    set_clock_latency -source $latency [get_clocks aclk]
  }
  foreach {from to} {clk aclk aclk clk} {
    foreach check {setup hold} {
      lassign [worst_crossing $from $to $check] slack start end
      puts [format "crossings: %-3s %-5s %4s to %-4s %-5s %8.1f ps  %s -> %s" \
        $corner $case $from $to $check $slack $start $end]
    }
  }
}
puts "crossings: done"
