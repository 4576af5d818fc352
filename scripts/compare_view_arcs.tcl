# Check arcs of the top's timing view, with and without derating

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common procs.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top settings.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top backend.tcl]
set out $::env(TOP_OUT)
set corner $::env(VIEW_CORNER)
set work $::env(COMPARE_OUT)
file mkdir $work
set_thread_count $thread_count

# Load the routed top as its view stage does
read_db $out/6_final.odb
read_top_timing $corner $repair_flavours
set hsr_timing_view 1
set ::clock_tree_built 1
set ::env(HSR_MODE) func
read_constraints $top_sdc $work/sdc_[string tolower $corner].log
read_spef $out/6_final.spef

# Write the view without and with the correction
set raw $work/raw_[string tolower $corner].lib
set derated $work/derated_[string tolower $corner].lib
write_timing_model -library_name raw -cell_name hsr_top $raw
file copy -force $raw $derated
derate_check_arcs $derated {clk aclk} $view_setup_transition

# Read the rising arc value of one check of a pin from a view
proc arc_value {lib pin type} {
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set current ""
  set found ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
      set found ""
    } elseif {$current eq $pin && [regexp {timing_type : (\w+);} $line -> found]} {
    } elseif {$current eq $pin && $found eq $type && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      return $value
    }
  }
  error "compare: no $type arc on $pin in $lib"
}

# Measure one input's arcs from its slack, as the view stage does
proc measured {port clock transition} {
  set period [get_property [get_clocks $clock] period]
  set_input_transition $transition [get_ports $port]
  set setup [expr {$period - [get_property [get_ports $port] slack_max_rise]}]
  set hold [expr {-[get_property [get_ports $port] slack_min_rise]}]
  return [list $setup $hold]
}

# Split the change between the derates and the input transition
# derate_check_arcs left every clock without uncertainty and every input at
# no delay, so only the derates and the transition change here.
puts [format "compare: %s, rising data, ps; setup measured at %d ps, hold at an ideal transition" \
  $corner $view_setup_transition]
puts [format "compare: %-22s %-5s %-5s %9s %9s %9s %9s %9s %9s" port clock arc view \
  "no derate" "+ derate" "+ slew" derated change]
foreach {port clock} $::env(COMPARE_PORTS) {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
  lassign [measured $port $clock $view_setup_transition] setup_slew
  lassign [measured $port $clock 0] setup_derated hold_derated
  unset_timing_derate
  lassign [measured $port $clock 0] setup_plain hold_plain
  foreach {type plain derate slew} [list setup_rising $setup_plain $setup_derated $setup_slew \
                                         hold_rising $hold_plain $hold_derated $hold_derated] {
    set before [arc_value $raw $port $type]
    set after [arc_value $derated $port $type]
    puts [format "compare: %-22s %-5s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $port $clock \
      [lindex [split $type _] 0] $before $plain [expr {$derate - $plain}] [expr {$slew - $derate}] \
      $after [expr {$after - $before}]]
  }
}
