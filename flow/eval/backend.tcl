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
