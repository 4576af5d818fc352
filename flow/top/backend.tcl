# hsr_top scan, clock tree, routing and finishing settings

# Scan: the top's own chains take the highest bits of scan_in and scan_out
set top_scan_chains 8
set scan_chain_limit 350
set port_buffer_cell BUFx4_ASAP7_75t_L

# Clock tree
# The partition's clock pin carries its own tree, which the top's registers
# must follow, and the macro clock pins lead the registers so that the macros'
# input hold needs no delay cells.
set clock_buffer BUFx12_ASAP7_75t_L
set feed_buffer BUFx12f_ASAP7_75t_L
set macro_leaf_buffer BUFx6f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_lead 60
set branch_repeater_length 50
set far_leaf_distance 40
set macro_clock_pins {rclk wclk}
set partition_clock_pin clk
set cts_corners {SS FF}
set setup_corner SS
set hold_corner FF
set setup_margin 0

# Hold margin of the repair round on the routed database, at FF
# The routed hold before the round spread over 8.7 ps between clean builds of
# one flow (-8.2, -1.6 and -1.7 ps in runs 43, 46 and 49, +0.5 ps in a clean
# build of commit d62e649), and the route at +0.5 ps was signed off with that
# alone, since the round then repaired nothing. The round brings every route
# up to a margin as wide as that spread, rounded up. Sign-off has read at
# most 1.6 ps under the round's margin (run 46).
set hold_margin 10

# Margins of the repairs before detailed routing
# Run 12 routed with 57 pins up to 106 ps over the slew limit, and with hold
# misses of 14 ps at SS and 11 ps at FF that the repair on placement
# parasitics had passed.
set tree_setup_margin 20
set tree_hold_margin 20
set route_setup_margin 10
set route_hold_margin 15
# Hold allowance at the macro clock pins, on top of the repair margin at
# global route. Global route estimated the macro clock branch's nets at about
# 60% less capacitance than the extracted route gave (run 38: 16.6 against
# 25.3 fF on the macro root, 7.7 against 12.8 fF on each trunk repeater), so
# the branch reached the tag macros 38 ps later at FF once routed, and their
# read enables lost 46 ps of hold between the two (+36.7 to -9.7 ps). The
# register tree's nets changed little.
set macro_route_hold_allowance 45
set slew_margin 25

# Read the partition's earliest and latest register latency from its view
# The view's tree arcs give them. Their midpoint is the latency that the top's
# registers follow, since a view written with the partition's tree propagated
# folds that latency into its data arcs.
proc partition_tree_latency {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "cts: no clk pin in $lib"
  }
  set body [string range $text $start [expr {$start + 1500}]]
  set values {}
  set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $pattern] $body -> value]} {
      error "cts: no $type arc on clk in $lib"
    }
    lappend values $value
  }
  return $values
}

# Mean clock arrival at a list of pins, in ps, at one corner or the only one
proc mean_pin_latency {pins {corner ""}} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $found]} {
      error "no clock reaches [sta::get_full_name $pin]"
    }
    set corners [lindex [dict values $found] 0]
    if {$corner eq ""} {
      set time [lindex [dict values $corners] 0]
    } elseif {[dict exists $corners $corner]} {
      set time [dict get $corners $corner]
    } else {
      error "no arrival at [sta::get_full_name $pin] for corner $corner"
    }
    set total [expr {$total + $time}]
  }
  return [expr {[sta::time_sta_ui $total] / [llength $pins]}]
}

# Put a new clock buffer between a net and some of its loads
# The buffer stands at the first load until the next legalization.
proc insert_clock_buffer {name master net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Give each load of a clock net that lies farther than the limit from its
# driver a chain of repeaters of its own, spaced evenly along the route,
# upright first and then across; the repeaters are named after the driver.
# Returns the number of repeaters added.
proc repeat_clock_loads {name net start_x start_y limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set added 0
  set index 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found end_x end_y
    set rise [expr {$end_y - $start_y}]
    set run [expr {$end_x - $start_x}]
    set length [expr {abs($rise) + abs($run)}]
    set count [expr {int(ceil($length / ($limit * 1000.0))) - 1}]
    if {$count < 1} continue
    set source $net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1.0)}]
      if {$along <= abs($rise)} {
        set x $start_x
        set y [expr {$start_y + ($rise < 0 ? -$along : $along)}]
      } else {
        set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
        set y $end_y
      }
      set repeater_name "${name}_repeater_${index}_$step"
      set repeater [odb::dbInst_create $block $master $repeater_name]
      $repeater setLocation [expr {round($x)}] [expr {round($y)}]
      $repeater setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${repeater_name}_net"]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $output
      set source $output
      incr added
    }
    $load disconnect
    $load connect $source
    incr index
  }
  return $added
}

# Read the timing views of several corners in one session
proc read_top_corners {corners flavours} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set partition_lib $::eval_views/hsr_eval_[string tolower $corner].lib
    foreach lib [concat [liberty_files $corner $flavours] [list $::macro_lib $partition_lib]] {
      if {![file readable $lib]} { error "missing view $lib" }
      read_liberty -corner $corner $lib
    }
  }
}

# Read the functional constraints with the tree counted
# scan_en is left free, so that repair also sees the shift paths and their
# hold. Its own paths to the scan flops and clock gates are left out of repair,
# because both modes hold it constant and no sign-off corner times them.
proc read_tree_constraints {log} {
  set ::clock_tree_built 1
  set ::env(HSR_MODE) func
  read_constraints $::top_sdc $log
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Tell whether an instance drives a clock net
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Write the mean clock arrival of the macro, partition and drain entry pins
# and the worst hold path with its clock tree, at both corners
proc report_clock_arrivals {stage path} {
  set groups [dict create \
    macro [get_pins -of_objects [get_cells -filter "ref_name == $::macro_cell" *] \
      -filter "name == rclk || name == wclk"] \
    partition [get_pins -of_objects [get_cells -filter "ref_name == $::partition_cell" *] \
      -filter "name == $::partition_clock_pin"] \
    drain_entry [get_pins u_drain.entry_q*_reg/CLK]]
  set channel [open $path a]
  foreach corner $::cts_corners {
    dict for {group pins} $groups {
      puts $channel [format "%-10s %-3s %-12s %7.1f ps" $stage $corner $group [mean_pin_latency $pins $corner]]
    }
  }
  close $channel
  tee -quiet -append -file $path [list report_checks -path_delay min -corner $::setup_corner \
    -format full_clock_expanded -digits 1]
}

# Write the delay of each stage of the macro and partition clock branches
# For every net that a branch buffer drives (the delay buffers, root, halves,
# groups and macro leaves of the clock tree stage), the clock arrival at the
# driver's output and the latest and mean arrival at its loads, at each
# corner, so that the stage where a branch gains delay between two
# parasitic estimates can be read. The arrival at every macro clock pin
# follows.
proc report_clock_branches {stage path} {
  set channel [open $path a]
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^(clock_(macro|partition)_|delay_(macro|partition)_)} $name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set driver [get_pins $name/Y]
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] : [continue]}}]
    foreach corner $::cts_corners {
      set at_driver [mean_pin_latency [list $driver] $corner]
      set latest 0.0
      set total 0.0
      foreach load $loads {
        set time [mean_pin_latency [list $load] $corner]
        set latest [expr {max($latest, $time)}]
        set total [expr {$total + $time}]
      }
      puts $channel [format "%-10s %-3s %-28s %-22s loads %3d  output %7.1f  load mean %7.1f  latest %7.1f ps" \
        $stage $corner $name [[$inst getMaster] getName] [llength $loads] $at_driver \
        [expr {$total / max(1, [llength $loads])}] $latest]
    }
  }
  foreach corner $::cts_corners {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro_cell" *] -filter "name == rclk"] {
      puts $channel [format "%-10s %-3s macro clock %-40s %7.1f ps" $stage $corner [get_full_name $pin] \
        [mean_pin_latency [list $pin] $corner]]
    }
  }
  close $channel
}

# Hold uncertainty that the top's constraints give every clock
proc constraint_hold_uncertainty {} {
  set channel [open $::top_sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$} $text -> value]} {
    error "grt: no hold uncertainty for all clocks in $::top_sdc"
  }
  return $value
}

# Repair hold with a wider margin at the macro inputs
# A clock uncertainty on a pin replaces the clock's own at the registers behind
# it, so the macro clock pins get the constraints' hold uncertainty plus the
# allowance while repair runs, and the clock's own again after it.
proc repair_hold_macro_allowance {margin allowance} {
  set macros [get_cells -filter "ref_name == $::macro_cell" *]
  set pins [get_pins -of_objects $macros -filter "name == [join $::macro_clock_pins { || name == }]"]
  set expected [expr {[llength $macros] * [llength $::macro_clock_pins]}]
  if {[llength $macros] == 0 || [llength $pins] != $expected} {
    error "grt: found [llength $pins] macro clock pins on [llength $macros] macros, expected $expected"
  }
  set uncertainty [constraint_hold_uncertainty]
  set_clock_uncertainty -hold [expr {$uncertainty + $allowance}] $pins
  puts [format "grt: hold uncertainty %.1f ps at %d macro clock pins, %.1f ps elsewhere" \
    [expr {$uncertainty + $allowance}] [llength $pins] $uncertainty]
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $pins
}

# Keep repair off the nets into heavy partition inputs
# A partition view written before the partition's own repair gives scan_en a
# load of several pF, which no buffer drives within the slew limit (RSZ-0090).
# Those nets are held until the partition's routed view replaces it. Returns
# the held nets, for unset_dont_touch after repair.
proc hold_heavy_partition_nets {limit} {
  set held {}
  foreach port [get_lib_pins */$::partition_cell/*] {
    if {[get_property $port direction] ne "input"} continue
    set capacitance [get_property $port capacitance]
    if {$capacitance <= $limit} continue
    set name [get_name $port]
    foreach partition [get_cells -filter "ref_name == $::partition_cell" *] {
      set pin [get_pins [get_full_name $partition]/$name]
      set net [get_nets -of_objects $pin]
      puts [format "repair: held %s, whose load %s has %.0f fF in the partition view" \
        [get_full_name $net] [get_full_name $pin] $capacitance]
      lappend held $net
    }
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  return $held
}

# Global routing
# M2 and M3 carry the cell pins and the rails' vias in the strip, so the
# router keeps more of their tracks free than above. M6 and M7 keep every
# track, because the via stacks from the M5 straps to the M8 mesh already cut
# most M6 tracks under the mesh over the macro columns, where records and tag
# writes cross. With 0.20 there, 733 M6 gcells over the macros overflowed.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.15 M5 0.10 M6 0.0 M7 0.0}
set congestion_iterations 100

# Detailed routing
set route_end_iteration 64

# Fill, in both flavours, since repair swaps some cells to SLVT
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Extraction and stream out
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
