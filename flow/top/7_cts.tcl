# Clock tree of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

# Load the slow corner alone
# With several corners defined, the tree builder finds no layout for its dummy loads.
read_db $out/6_scan.odb
read_top_timing $setup_corner $repair_flavours
set_dont_use $dont_use_cells
set ::env(HSR_MODE) func
read_constraints $top_sdc $reports/7_cts_sdc.log
set_top_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Read the partition's own clock latency from its slow view
# The view's tree arcs give the earliest and latest register. Their midpoint is
# the latency that the top's registers follow, since a view written with the
# partition's tree propagated folds that latency into its data arcs. A view
# written before the tree has ideal data arcs, so it is balanced with
# PARTITION_TREE_PS=0 instead.
lassign [partition_tree_latency $eval_views/hsr_eval_[string tolower $setup_corner].lib] tree_min tree_max
if {[info exists ::env(PARTITION_TREE_PS)] && $::env(PARTITION_TREE_PS) ne ""} {
  set partition_latency $::env(PARTITION_TREE_PS)
  puts [format "cts: partition view gives %.0f to %.0f ps, overridden by PARTITION_TREE_PS = %s ps" \
    $tree_min $tree_max $partition_latency]
} else {
  if {$tree_max - $tree_min > 150} {
    error [format "cts: the partition view spreads its clock over %.0f to %.0f ps, so it has no tree yet" $tree_min $tree_max]
  }
  set partition_latency [expr {($tree_min + $tree_max) / 2.0}]
  puts [format "cts: partition registers follow its clock pin by %.0f to %.0f ps, mean %.0f ps" \
    $tree_min $tree_max $partition_latency]
}

# Take the macro and partition clock pins off the clock
# The tree builder would put them on a macro tree of their own and balance it
# coarsely. They get their own branches below, with the latency they need.
set clock_net [[$block findBTerm clk] getNet]
set macro_sinks {}
set partition_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $macro_cell && $pin in $macro_clock_pins} {
    lappend macro_sinks $iterm
  } elseif {[$master getName] eq $partition_cell && $pin eq $partition_clock_pin} {
    lappend partition_sinks $iterm
  } else {
    continue
  }
  $iterm disconnect
}
puts "cts: [llength $macro_sinks] macro and [llength $partition_sinks] partition clock pins set apart"
if {[llength $macro_sinks] != 80 || [llength $partition_sinks] != 8} {
  error "cts: expected 80 macro and 8 partition clock pins on clk"
}

# Build the register trees of clk and aclk
puts "cts: building the register trees"
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Give registers far from their leaf buffer a leaf of their own
# The tree builder put two feeder registers on a leaf whose other seven
# registers and buffer stand 90 um away, and run 28 read 100 ps of clock
# slew at TT there, against 60. Loads farther than the limit from their
# driver are grouped by distance, and each group gets a buffer at its centre.
proc split_far_leaves {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_leaf_buffer]
  set reach [expr {round($limit * 1000)}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp $::scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach / 2} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set name "[$net getName]_far_$added"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      puts "cts: [llength $group] registers of [$net getName] behind $name"
      incr added
    }
  }
  puts "cts: $added leaves added for registers far from their leaf buffer"
}

# Hang clock gates far from their leaf buffer on the nearest leaf of their tree
# In run 31 the tree builder put the gate of the drain's entry group 1 on a
# leaf 200 um north of it, beside a delay buffer, while the gates of entry
# groups 0 and 2 and of the tag output, 6 um from it, hang on a leaf 24 um
# away. The builder's own net repair broke the 200 um net with two buffers,
# and after detailed routing the gate was clocked 48 ps later at FF than
# global routing had estimated (378.4 against 330.0 ps) and 83 ps after its
# neighbours. Hold from the tag output registers into that group's scan
# inputs, repaired on the estimate, missed by 8.6 ps after routing. A gate
# farther than the limit from its leaf buffer, counted past the buffers of
# the net repair, moves to the nearest leaf buffer of the same tree if that
# one is within the limit, and those buffers go. Leaves of one tree stand at
# one depth.
proc hang_far_gates {limit} {
  set block [ord::get_db_block]
  set reach [expr {round($limit * 1000)}]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree [$inst findITerm Y]
    }
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![regexp $::clock_gate_pattern [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue

    # Walk up through the buffers that the tree's net repair put in
    set chain {}
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![regexp {^(wire|max_length)\d+$} [[$driver getInst] getName]]} break
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> tree]} continue

    lassign [$clock_pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} continue
    set best ""
    set best_distance $reach
    foreach other [dict get $leaves $tree] {
      if {$other eq $driver} continue
      lassign [$other getAvgXY] found other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance <= $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq ""} {
      puts [format "cts: clock gate %s stands %.1f um from its leaf %s, and no leaf of its tree within %.0f um" \
        [$gate getName] [expr {$distance / 1000.0}] [[$driver getInst] getName] $limit]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [$best getNet]
    foreach buffer [lreverse $chain] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts [format "cts: clock gate %s from %s (%.1f um, %d net repair buffers removed) to %s (%.1f um)" \
      [$gate getName] [[$driver getInst] getName] [expr {$distance / 1000.0}] [llength $chain] \
      [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
  puts "cts: $moved clock gates moved to a nearer leaf"
}
hang_far_gates $far_leaf_distance
split_far_leaves $far_leaf_distance

# Give each port one root pin
# The tree builder may add delay buffers beside its root buffer on the port
# net. A head buffer then drives them all, so that delay for the whole tree
# goes in ahead of one pin.
set roots [dict create]
foreach clock {clk aclk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [$net getITerms]
  if {[llength $loads] > 1} {
    insert_clock_buffer "clock_${clock}_head" $clock_buffer $net $loads
    puts "cts: $clock drove [llength $loads] tree pins, now behind clock_${clock}_head"
  }
  if {[llength [$net getITerms]] != 1} {
    error "cts: $clock drives [llength [$net getITerms]] pins, not one root buffer"
  }
  dict set roots $clock [lindex [$net getITerms] 0]
}

# Place a clock buffer and drive a list of pins from it
proc place_clock_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [$buffer findITerm A]
}

# Centre of a list of pins
proc pin_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Build a branch from the port for groups of clock pins
# Each group gets a buffer at its centre, and the groups of each half of the
# die a buffer in the strip between them, so that every pin sees the same
# number of stages over similar lengths. The root buffer stands at the die
# centre and its input is left on the port net.
proc clock_branch {name groups} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set halves [dict create north {} south {}]
  dict for {group pins} $groups {
    lassign [pin_centre $pins] x y
    set input [place_clock_buffer "clock_${name}_$group" $::clock_buffer $x $y $pins]
    dict lappend halves [expr {$y > $middle_y ? "north" : "south"}] $input
  }
  set inputs {}
  dict for {half loads} $halves {
    lassign [pin_centre $loads] x y
    lappend inputs [place_clock_buffer "clock_${name}_$half" $::clock_buffer $middle_x $y $loads]
  }
  set root [place_clock_buffer "clock_${name}_root" $::feed_buffer $middle_x $middle_y $inputs]
  $root connect $::clock_net
  return $root
}

# Give every macro its own leaf buffer beside its clock pins
# A macro clock pin loads 25 fF, so a buffer drives the two pins of one macro
# only. The leaves are grouped by the partition that owns the macros.
set macro_groups [dict create]
set leaves 0
foreach macro [lsort -unique [lmap iterm $macro_sinks {$iterm getInst}]] {
  set pins [lmap iterm $macro_sinks {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  lassign [pin_centre $pins] x y
  set leaf [place_clock_buffer "clock_macro_leaf_$leaves" $macro_leaf_buffer $x $y $pins]
  incr leaves
  regexp {^([^.]+)} [$macro getName] -> owner
  dict lappend macro_groups $owner $leaf
}
dict set roots macro [clock_branch macro $macro_groups]

# Group the partition clock pins by slot, west and east together
set partition_groups [dict create]
foreach iterm $partition_sinks {
  regexp {u_eval_(\d+)$} [[$iterm getInst] getName] -> index
  dict lappend partition_groups "slot_[expr {$index % 4}]" $iterm
}
dict set roots partition [clock_branch partition $partition_groups]

# Break the branches' long wires with repeaters
# The branches cross the spine with wires of up to 150 um. Run 26's macro
# branch read 356 ps at SS before any delay buffer, most of it wire, which
# scales little from SS to FF while the register tree's buffers do. At run
# 25's FF sign-off its macros were clocked 62 ps after the store registers
# that should follow them by 60. Each load farther than the limit from its
# driver gets a chain of repeaters on its own, spaced evenly along the
# route, upright first and then across.
proc add_branch_repeaters {limit} {
  set block [ord::get_db_block]
  set drivers [lmap inst [$block getInsts] {
    expr {[regexp {^clock_(macro|partition)_} [$inst getName]] ? $inst : [continue]}}]
  set added 0
  foreach driver $drivers {
    set net [[$driver findITerm Y] getNet]
    lassign [[$driver findITerm Y] getAvgXY] found start_x start_y
    incr added [repeat_clock_loads [$driver getName] $net $start_x $start_y $limit]
  }
  puts "cts: $added repeaters on the macro and partition branches"
}
add_branch_repeaters $branch_repeater_length
global_connect

# Measure the mean latency of a group of clock pins at the slow corner, in ps
proc mean_latency {pins} {
  return [mean_pin_latency $pins]
}
proc pins_of {iterms} {
  return [get_pins [lmap iterm $iterms {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc group_pins {group} {
  switch $group {
    clk - aclk {
      return [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $group]]
    }
    partition { return [pins_of $::partition_sinks] }
    macro { return [pins_of $::macro_sinks] }
  }
}
proc measure_groups {} {
  estimate_parasitics -placement
  set found [dict create]
  foreach group {clk aclk partition macro} {
    dict set found $group [mean_latency [group_pins $group]]
  }
  return $found
}

# Set the targets from the slowest branch
# The top's registers follow the partition's registers, aclk registers follow
# clk registers, and the macros lead them.
set latency [measure_groups]
dict for {group value} $latency {
  puts [format "cts: %-9s branch %6.1f ps before delay" $group $value]
}
set reference [tcl::mathfunc::max \
  [dict get $latency clk] [dict get $latency aclk] \
  [expr {[dict get $latency partition] + $partition_latency}] \
  [expr {[dict get $latency macro] + $macro_clock_lead}]]
set targets [dict create clk $reference aclk $reference \
  partition [expr {$reference - $partition_latency}] macro [expr {$reference - $macro_clock_lead}]]

# Insert delay buffers ahead of each branch root until it meets its target
# Each buffer is added where the branch meets the port net, so the branch
# below it keeps its balance.
proc add_delay {group root index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] "delay_${group}_$index"]
  lassign [[$root getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [$root getNet]
  set net [odb::dbNet_create $block "delay_${group}_${index}_net"]
  $net setSigType CLOCK
  $root disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $root connect $net
  return $buffer
}
proc remove_delay {buffer root} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $root disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $root connect $source
}
proc meet_targets {roots targets} {
  foreach group {clk aclk partition macro} {
    set root [dict get $roots $group]
    set added 0
    set now [mean_latency [group_pins $group]]
    while {1} {
      set short [expr {[dict get $targets $group] - $now}]
      if {$added >= 40 || $short < 10} break
      set buffer [add_delay $group $root [llength [get_cells -quiet delay_${group}_*]]]
      estimate_parasitics -placement
      set later [mean_latency [group_pins $group]]

      # Take a buffer out again that overshoots by more than it made up
      if {$later - [dict get $targets $group] > $short} {
        remove_delay $buffer $root
        estimate_parasitics -placement
        break
      }
      set now $later
      incr added
    }
    puts [format "cts: %-9s branch %6.1f ps after %d more delay buffers, target %6.1f ps" \
      $group $now $added [dict get $targets $group]]
  }
  global_connect
}
meet_targets $roots $targets

# Legalize the tree, then make up what legalization took off
puts "cts: detailed placement"
detailed_placement
estimate_parasitics -placement
meet_targets $roots $targets
detailed_placement
check_placement -verbose

# Report the tree with the port budgets moved to it
set ::clock_tree_built 1
read_constraints $top_sdc $reports/7_cts_sdc_tree.log
set latency [measure_groups]
set figures [open $reports/7_cts_figures.txt w]
foreach {name value} [list \
  partition_tree_ps $partition_latency \
  clk_register_ps [dict get $latency clk] \
  aclk_register_ps [dict get $latency aclk] \
  partition_pin_ps [dict get $latency partition] \
  macro_pin_ps [dict get $latency macro] \
  macro_lead_ps [expr {[dict get $latency partition] + $partition_latency - [dict get $latency macro]}] \
  partition_offset_ps [expr {[dict get $latency partition] + $partition_latency - [dict get $latency clk]}]] {
  puts $figures [format "%-20s %7.1f" $name $value]
  puts [format "cts: %-20s %7.1f" $name $value]
}
close $figures
set path $reports/7_cts_clock.txt
close [open $path w]
tee -append -file $path {report_clock_skew -setup -digits 1}
tee -append -file $path {report_clock_latency -digits 1}
tee -append -file $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_timing_reports 7_cts $reports
report_cell_mix $reports/7_cts_cells.txt

write_db $out/7_cts.odb
puts "cts: wrote $out/7_cts.odb"
