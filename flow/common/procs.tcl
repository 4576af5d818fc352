# Flow procedures

source [file join [file dirname [info script]] settings.tcl]

# Read the kit's cell layouts into a fresh database
proc read_cell_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Read the kit's timing views at one corner
proc read_timing_views {corner flavours} {
  suppress_message STA 1212
  foreach lib [liberty_files $corner $flavours] {
    read_liberty $lib
  }
}

# Read one SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc log} {
  puts "constraints: reading $sdc"
  tee -quiet -file $log [list read_sdc $sdc]
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts -nonewline $text
  if {[regexp -line {^\[(WARNING|ERROR)} $text]} {
    error "constraints: $sdc raised warnings (see $log)"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {log} {
  puts "constraints: checking every endpoint"
  tee -quiet -file $log {check_setup -verbose}
  set channel [open $log]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup found faults (see $log)"
  }
  puts "constraints: every endpoint is constrained"
}

# Set the extraction estimate and the routing layers
proc set_layers {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
}

# Stop if any supply pin of any cell is left off its net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins are not connected"
  }
  puts "supply: every supply pin is connected"
}

# Write timing and area reports of one stage
proc write_timing_reports {stage directory} {
  puts "reports: $stage"
  set summary $directory/${stage}_summary.txt
  close [open $summary w]
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_design_area}
  } {
    tee -append -file $summary $command
  }
  tee -quiet -file $directory/${stage}_paths.txt [list report_checks -path_delay max \
    -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1]
  tee -quiet -file $directory/${stage}_hold.txt [list report_checks -path_delay min \
    -group_path_count 5 -digits 1]
}

# Count placed cells by kind and threshold flavour
proc report_cell_mix {path} {
  set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict incr counts [expr {[string match *_ASAP7_75t_SL $master] ? "SLVT" : "LVT"}]
    if {[regexp $::scan_flop_pattern $master]} { dict incr counts flops }
    if {[regexp $::clock_gate_pattern $master]} { dict incr counts clock_gates }
    if {[string match BUF* $master]} { dict incr counts buffers }
  }
  set channel [open $path w]
  dict for {name number} $counts {
    puts $channel [format "%-12s %7d" $name $number]
    puts [format "cells: %-12s %7d" $name $number]
  }
  puts $channel [format "%-12s %6.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
  close $channel
}
