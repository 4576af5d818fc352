# hsr_eval clock tree, routing and finishing settings

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 10 um. The default of 50 um
# gave leaf nets of 50 x 50 um and 80 ps of skew inside one gated branch at
# global route.
set cluster_size 12
set cluster_diameter 10
set clock_wire_layer M5
set cts_corners {SS FF}
set setup_corner SS
set hold_margin 12
set setup_margin 0

# Margins of the repair after the tree, on placement parasitics
# Run 11 lost 45 ps of setup from this repair to global routing, and its
# scan inputs came out up to 86 ps over the slew limit on their routed wires.
set tree_setup_margin 45
set tree_hold_margin 20
set tree_slew_margin 25
set scan_driver_slew 120
set tree_skew_lead 35

# Put the registers that hang on a trunk of the tree behind a leaf of their own
# The tree builder leaves a few registers on nets that drive leaf buffers,
# where they see the trunk's long wire. Run 13 had 80 ps of slew at TT,
# against 60, on such registers of a gated slot branch whose trunk net spans
# 25 x 48 um. A new buffer at their centre drives them, which also puts them
# at the depth of their neighbours behind the leaf buffers.
proc buffer_trunk_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set moved 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp $::scan_flop_pattern $name]} {
        lappend registers $iterm
      } elseif {[string match BUF* $name]} {
        incr buffers
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set xs {}
    set ys {}
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set leaf [odb::dbInst_create $block $master "[$net getName]_trunk_leaf"]
    set output [odb::dbNet_create $block "[$net getName]_trunk_leaf"]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $output
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
    }
    $leaf setLocation [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}] \
      [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
    $leaf setPlacementStatus PLACED
    incr nets
    incr moved [llength $registers]
  }
  puts "cts: $moved registers on $nets trunk nets moved behind leaves of their own"
}

# Global routing
# M2 and M3 carry the cell pins and the rails' vias, so the router keeps more
# of their tracks free than on M4 and M5.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.25}
set congestion_iterations 100
# Long nets go to M4 and M5 first, since M2 and M3 have twice their resistance
set resistance_aware 1

# Detailed routing
set route_end_iteration 64

# Fill, in both flavours, since each row segment takes the implant of its
# neighbours
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Extraction
set extraction_rules $platform_dir/rcx_patterns.rules

# Read the kit's timing views for several corners in one session
proc read_corner_views {corners flavours} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $flavours] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the functional constraints with the clock tree counted
# The scan enable is left free afterwards, so that repair sees the shift
# paths (scan output to scan input) and fixes their hold at the fast corner.
# The shift SDC holds the enable at 1, where OpenSTA passes no edge through an
# ICG, and the gated registers would go untimed.
proc read_tree_constraints {sdc log} {
  set ::clock_tree_built 1
  read_constraints $sdc $log
  unset_case_analysis [get_ports scan_en]
}

# Count cells by kind and flavour, leaving out fill and decap
proc report_logic_mix {path} {
  set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 LVT 0 SLVT 0 fill 0 taps 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      dict incr counts fill
      continue
    }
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
  set share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]
  puts $channel [format "%-12s %6.1f%%" slvt_share $share]
  puts [format "cells: %-12s %6.1f%%" slvt_share $share]
  close $channel
}

# Report slack at each corner, skew, latency and clock slew
proc write_clock_reports {stage directory} {
  set path $directory/${stage}_clock.txt
  close [open $path w]
  tee -append -file $path {report_clock_skew -setup -digits 1}
  tee -append -file $path {report_clock_skew -hold -digits 1}
  tee -append -file $path {report_clock_latency -digits 1}
  tee -append -file $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Give the weakest scan flops that drive slow nets the next drive strength
# Scan flops are barred from mapping, so repair buffers their nets to the
# slew margin and never sizes them. Run 22's two slew misses were SDFHx1
# flops on 57 um scan hops, at 153 and 148 ps on placement parasitics and
# 369 and 348 ps at global route. As SDFHx2, one site wider with the same
# input capacitance, they read 244 and 220 ps at global route.
proc size_scan_drivers {slew} {
  estimate_parasitics -placement
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFHx1_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> flavour]} continue
    set name [$inst getName]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/QN]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells SDFHx2_ASAP7_75t_$flavour] 0]
    incr sized
  }
  puts "repair: $sized SDFHx1 flops over [format %.0f $slew] ps at a load taken to SDFHx2"
}

# Registers that a data port reaches, or that reach an output, through logic alone
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[regexp {^(clk|scan_en|scan_in)} [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $forward,[$net getName]]} continue
      dict set seen $forward,[$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $pattern $master]} {
          dict set registers [string map {\\ {}} [$inst getName]] 1
          continue
        }
        if {[string match ICG* $master]} continue
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {[$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
# Clock arrival of each port register at SS, in ps
proc port_register_latencies {} {
  set names [dict create]
  foreach name [port_registers $::scan_flop_pattern] {
    dict set names $name 1
  }
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_name [get_cells -of_objects $pin]]
    if {![dict exists $names $name]} continue
    dict set found $pin [expr {[sta::time_sta_ui [dict get $corners SS]]}]
  }
  return $found
}

# Give each port register far ahead of the mean arrival a buffer on its leaf
# Port registers may spread 50 ps from their mean arrival. One of the queue's
# input registers sat 52 ps ahead, on a leaf of its gated branch.
proc delay_early_port_registers {lead prefix} {
  set latencies [port_register_latencies]
  set total 0.0
  dict for {pin latency} $latencies {
    set total [expr {$total + $latency}]
  }
  set mean [expr {$total / [dict size $latencies]}]
  set delayed 0
  dict for {pin latency} $latencies {
    if {$latency >= $mean - $lead} continue
    set leaf [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $leaf -load_pins $pin \
      -buffer_name ${prefix}_skew_$delayed -net_name ${prefix}_skew_net_$delayed -location $location
    puts [format "%s: %s at %.1f ps, mean %.1f ps, behind %s_skew_%d" $prefix [get_full_name $pin] \
      $latency $mean $prefix $delayed]
    incr delayed
  }
  puts "$prefix: $delayed port registers of [dict size $latencies] delayed"
}
