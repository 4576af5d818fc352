# Flat timing of one mode and corner

# Read the kit settings
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow common settings.tcl]

# Take the session's inputs from the driver
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set work $::env(FLAT_WORK)
file mkdir $work
set figures [open $work/figures.txt w]

# Progress lines and figures
proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc figure {args} {
  puts $::figures [join $args]
  flush $::figures
}

# Run one command with its report in a file and a copy in a string
proc capture {path command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  if {$failed} {
    error $message
  }
  return $text
}

# Read the kit's cells at the corner and the macro's own view
sta::suppress_msg 1212
# The partition's swap stage leaves RVT cells on hold paths besides the two
# flavours of repair
set view_flavours [concat $repair_flavours R]
set libraries [liberty_files $corner $view_flavours]
foreach path $libraries {
  if {![file readable $path]} {
    error "missing Liberty $path"
  }
}
say "reading [llength $libraries] kit libraries at $corner ([join $view_flavours {, }])"
foreach path $libraries {
  read_liberty $path
}
set kit_libraries [get_libs *]

set macro_cells {}
if {$::env(FLAT_MACRO_LIB) ne ""} {
  say "reading $::env(FLAT_MACRO_LIB)"
  read_liberty $::env(FLAT_MACRO_LIB)
  foreach library [get_libs *] {
    if {$library in $kit_libraries} continue
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macro_cells [get_name $cell]
    }
  }
}

# Read both netlists, the top's first, so that the partition's own
# definition replaces any empty module of the same name in the top's netlist
set top_module $::env(FLAT_TOP_MODULE)
set partition_module $::env(FLAT_PARTITION_MODULE)
say "reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_EVAL_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_EVAL_NETLIST)
link_design -no_black_boxes $top_module

# Count the partitions, the macros and every cell without a timing view
set partition_names {}
foreach instance [get_cells -hierarchical -filter "ref_name == $partition_module" *] {
  if {[get_property $instance is_hierarchical]} {
    lappend partition_names [get_full_name $instance]
  }
}
set leaf_count 0
set macro_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  } elseif {[get_property $instance ref_name] in $macro_cells} {
    incr macro_count
  }
}
say "linked $top_module: $leaf_count cells, [llength $partition_names] instances of $partition_module, $macro_count macros"
figure cells $leaf_count
figure partitions [llength $partition_names]
figure macros $macro_count
figure unlinked [llength $unlinked] {*}[lrange $unlinked 0 9]
figure partition_views [llength [get_lib_cells -quiet */$partition_module]]

# Read the top's parasitics, then the partition's once for each instance
# The top's file comes first: it replaces whole nets, and each partition file
# then adds its side of the nets that cross the partition's edge.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::partition_names {
    read_spef -path $instance $::env(FLAT_EVAL_SPEF)
  }
}
say "reading $::env(FLAT_TOP_SPEF), and $::env(FLAT_EVAL_SPEF) for [llength $partition_names] instances"
read_parasitics

# Count drivers without parasitics, apart from those that drive no load
set annotation [capture $work/annotation.txt {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated 0
set loadless 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
    set section partial
    set partial $number
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    # Find the driver as a pin or as an unused top port
    # An empty list makes get_fanout crash sta, so an unknown name stops here.
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      error "cannot find the unannotated driver '$name'"
    }
    set loads [get_fanout -from $driver -flat -pin_levels 1]
    if {[llength $loads] > 1} {
      incr unannotated
    } else {
      incr loadless
    }
  } elseif {$line ne "" && !($section eq "partial" && [regexp {^  ?\S+$} $line])} {
    error "cannot read the annotation report line '$line'"
  }
}
say "annotation: $unannotated drivers without parasitics, $partial partly, $loadless without loads"
figure annotation $unannotated $partial $loadless

# Tell whether a register instance lies inside a partition
proc partition_of {instance} {
  foreach partition $::partition_names {
    if {[string first $partition/ $instance] == 0} {
      return $partition
    }
  }
  return ""
}

# Count port budgets from the top's own registers
# The top's sign-off reads the partitions as views and the layout's database,
# so its mean clock arrival covers only the top's registers, macros left out.
# The measure here leaves the partition registers and the macros out, and the
# SDC is read from a copy that does not source the measure again.
source /opt/signoff/sdc.tcl
rename ::clock_arrival::latencies ::clock_arrival::every_latency
proc ::clock_arrival::latencies {{skip {}}} {
  set kept {}
  dict for {clock pins} [::clock_arrival::every_latency [concat $skip $::macro_cells]] {
    dict for {pin corners} $pins {
      if {[partition_of [get_full_name [$pin instance]]] eq ""} {
        dict set kept $clock $pin $corners
      }
    }
  }
  return $kept
}
set channel [open $::env(FLAT_SDC)]
set text [read $channel]
close $channel
set pattern {(?n)^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*$}
if {[regexp -all $pattern $text] != 1} {
  error "$::env(FLAT_SDC) must source /opt/signoff/sdc.tcl exactly once"
}
regsub $pattern $text "# measure read by the flat session" text
set sdc_copy $work/constraints.sdc
set channel [open $sdc_copy w]
puts -nonewline $channel $text
close $channel

# Find the clock-gate enables held at 1
proc held_gate_pins {} {
  set held {}
  foreach pin [get_pins -hierarchical -quiet {*/SE */ENA}] {
    if {[regexp $::clock_gate_pattern [get_property [$pin instance] ref_name]]
        && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  return $held
}

# Move a constant 1 from the ports to the scan flops' SE pins
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so
# in shift the gated registers would go untimed. The constant then stays on
# every scan multiplexer, and the clock gates lose only the check on the pin
# that the mode holds.
set moved_pins 0
proc move_scan_constant {} {
  set held [held_gate_pins]
  if {![llength $held]} {
    return
  }
  set scan_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[regexp $::scan_flop_pattern [get_property [$pin instance] ref_name]]
        && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend scan_pins $pin
    }
  }
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "1"} {
      say "moving the constant on [get_full_name $port] to [llength $scan_pins] scan flops"
      unset_case_analysis $port
    }
  }
  if {[llength $scan_pins]} {
    set_case_analysis 1 $scan_pins
  }
  foreach pin $held {
    set_disable_timing -from CLK -to [get_property $pin lib_pin_name] [$pin instance]
  }
  incr ::moved_pins [llength $scan_pins]
}

# Read the constraints of the mode with the built clock tree
# The constant is moved as soon as the SDC sets it, so that the port budgets
# further down the SDC measure the clock through the opened gates, as the
# sign-off session does. Otherwise only the ungated registers count, and in
# shift the budgets start from the earliest of them (12.6 ps earlier at FF on
# the run-28 top than sign-off's reference).
set ::clock_tree_built 1
set ::env(HSR_MODE) $mode
say "reading $::env(FLAT_SDC) in mode $mode, its budgets from the top's own registers"
rename set_case_analysis ::flat_set_case_analysis
proc set_case_analysis {args} {
  uplevel 1 [list ::flat_set_case_analysis {*}$args]
  if {[lindex $args 0] in {1 one rise}} {
    move_scan_constant
  }
}
set failed [catch {capture $work/sdc.log [list read_sdc $sdc_copy]} sdc_log]
rename set_case_analysis {}
rename ::flat_set_case_analysis set_case_analysis
if {$failed} {
  error $sdc_log
}
figure sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_log]
foreach {clock label} [array get ::clock_arrival::chosen] {
  say "port budgets of [lindex [split $clock ,] 0] from [lindex [split $clock ,] 1]"
}

# A constant that the SDC set otherwise than by set_case_analysis
move_scan_constant
figure case_moved $moved_pins
figure held_gates [llength [held_gate_pins]]

# Read the parasitics again, since loads set after them are timed wrongly
say "reading the parasitics again after the constraints"
read_parasitics

# Check that every endpoint is constrained and every register clocked
set setup_log [capture $work/check_setup.txt {check_setup -verbose}]
figure check_setup [llength [regexp -all -inline -line {^.*\S.*$} $setup_log]]

# Report slack, the failing endpoints and the worst paths
set side [expr {$check eq "setup" ? "max" : "min"}]
say "timing $check at $corner"
# OpenSTA gives an infinite slack, in seconds here, where no path is constrained.
set worst [sta::worst_slack_cmd $side]
if {abs($worst) > 1e-3} {
  error "no constrained $check path found"
}
set worst [sta::time_sta_ui $worst]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [sta::endpoint_violation_count $side]
figure slack $check [format %.1f $worst] [format %.1f $total] $failing
capture $work/paths.txt [list report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
capture $work/failing.txt [list report_checks -path_delay $side -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0 -format end -digits 1]

# Measure clock arrival at every register, macros left out
# The measure is the sign-off command's own: the latency midway between early
# and late at the register's active edge. Each level's port registers are
# judged against its own registers' mean, as its sign-off judges them.
say "measuring clock arrival at the registers"
set register_clocks {}
dict for {clock pins} [::clock_arrival::every_latency $macro_cells] {
  set times {}
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set arrival($clock,$instance) $time
    lappend times $time
    set level [partition_of $instance]
    lappend level_times($clock,[expr {$level eq "" ? "top" : $level}]) $time
  }
  lappend register_clocks $clock
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  foreach level [concat top $partition_names] {
    if {![info exists level_times($clock,$level)]} continue
    set values $level_times($clock,$level)
    set mean($clock,$level) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  figure arrival $clock [llength $times] [format "%.1f %.1f %.1f %.1f" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean($clock,top) $period]
}

# Report arrival at one group of port registers against its level's mean
proc report_port_registers {group level instances} {
  foreach clock $::register_clocks {
    set times {}
    foreach instance [lsort -unique $instances] {
      if {[info exists ::arrival($clock,$instance)]} {
        lappend times $::arrival($clock,$instance)
      }
    }
    if {![llength $times]} continue
    if {![info exists ::mean($clock,$level)]} {
      error "no register of $level is clocked by $clock"
    }
    set reference $::mean($clock,$level)
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set offset [expr {max(abs($early - $reference), abs($late - $reference))}]
    figure ports $clock $group [llength $times] [format "%.1f %.1f %.1f %.1f" \
      $early $late [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $offset]
  }
}

# Find the top's own registers that its ports reach, and that reach them
# The scan ports reach the first and last flops of the partitions' chains
# directly. Those flops are judged with their partition's port registers, as
# each level's sign-off judges them.
set instances {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {![sta::is_clock $pin] && [partition_of $name] eq ""} {
    lappend instances $name
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[partition_of $name] eq ""} {
    lappend instances $name
  }
}
report_port_registers top top $instances

# Find each partition's registers on its own ports
foreach partition $partition_names {
  set instances {}
  set inputs [get_pins -quiet -filter "direction == input" $partition/*]
  set outputs [get_pins -quiet -filter "direction == output" $partition/*]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {![sta::is_clock $pin] && [string first $partition/ $name] == 0} {
      lappend instances $name
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[string first $partition/ $name] == 0} {
      lappend instances $name
    }
  }
  report_port_registers $partition $partition $instances
}

figure done
close $figures
