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

# Write a timing view's check arcs again, derated, with a slew limit
# write_timing_model leaves the SDC's derates out of its setup and hold arcs,
# and it measures them at an ideal transition on every input. The arcs are
# measured again here from each input's own slack, with no input delay and no
# uncertainty: setup at the given transition and hold at an ideal one, so that
# each arc is the pessimistic one. Each data input then gets that transition
# as its max_transition, which the parent's repair and sign-off hold.
# With several clocks, each input is measured against the clock that its arcs
# in the view name, since the clocks are timed as synchronous and an input
# delay on the other clock would change the capturing edge.
proc derate_check_arcs {lib clocks transition} {
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel

  # Group the inputs by the clock of their check arcs
  if {[llength $clocks] == 1} {
    set groups [dict create [lindex $clocks 0] [all_inputs -no_clocks]]
  } else {
    set related [dict create]
    set pin ""
    set clock ""
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
      } elseif {[regexp {timing_type : (setup|hold)_rising;} $line] && $pin ne ""} {
        dict set related $pin $clock 1
      }
    }
    set groups [dict create]
    dict for {pin names} $related {
      set names [dict keys $names]
      if {[llength $names] != 1 || [lindex $names 0] ni $clocks} {
        error "views: $pin of $lib checks against [join $names {, }], not one of [join $clocks {, }]"
      }
      dict lappend groups [lindex $names 0] $pin
    }
    dict for {clock pins} $groups {
      dict set groups $clock [get_ports $pins]
    }
  }

  # Measure setup, then hold, from each input's slack
  set arcs [dict create]
  dict for {clock inputs} $groups {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach {type check slew} [list setup_rising max $transition hold_rising min 0] {
      set_input_transition $slew $inputs
      foreach port $inputs {
        foreach edge {rise fall} {
          set slack [get_property $port slack_${check}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e6} continue
          set value [expr {$check eq "max" ? $period - $slack : -$slack}]
          dict set arcs [get_full_name $port] $clock $type $edge $value
        }
      }
    }
  }

  # Replace the view's values, pin by pin
  set pin ""
  set clock ""
  set type ""
  set edge ""
  set replaced 0
  set kept 0
  set change [dict create setup_rising 0.0 hold_rising 0.0]
  set text {}
  set limited 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $arcs $pin]} {
      lappend text $line
      set line "${indent}max_transition : $transition;"
      incr limited
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
      if {[dict exists $arcs $pin $clock $type $edge]} {
        set value [dict get $arcs $pin $clock $type $edge]
        dict set change $type [expr {max([dict get $change $type], $value - $old)}]
        set line "$head[format %.5f $value]$tail"
        incr replaced
      } else {
        incr kept
      }
      set edge ""
    }
    lappend text $line
  }
  if {!$replaced} {
    error "views: no check arc of $lib was measured again"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts [format "views: %d check values derated, %d kept; setup up to %.1f ps and hold up to %.1f ps longer" \
    $replaced $kept [dict get $change setup_rising] [dict get $change hold_rising]]
  puts "views: $limited inputs limited to a $transition ps transition, at which setup was measured"
}
