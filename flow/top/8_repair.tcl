# Timing repair of hsr_top after the clock tree

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/7_cts.odb
read_top_corners $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $reports/8_repair_sdc.log
set_top_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Measure the macro clock lead at each corner
# The lead is the partition registers' mean arrival (its clock pin plus the
# midpoint of its view's tree) less the macro clock pins' mean arrival.
set block [ord::get_db_block]
set macro_clock [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell" *] \
  -filter "name == rclk || name == wclk"]
set partition_clock [get_pins -of_objects [get_cells -filter "ref_name == $partition_cell" *] \
  -filter "name == $partition_clock_pin"]
set tree [dict create]
foreach corner $cts_corners {
  lassign [partition_tree_latency $eval_views/hsr_eval_[string tolower $corner].lib] tree_min tree_max
  dict set tree $corner [expr {($tree_min + $tree_max) / 2.0}]
  if {[info exists ::env(PARTITION_TREE_PS)] && $::env(PARTITION_TREE_PS) ne ""} {
    dict set tree $corner $::env(PARTITION_TREE_PS)
  }
}
proc macro_lead {corner} {
  return [expr {[mean_pin_latency $::partition_clock $corner] + [dict get $::tree $corner] \
    - [mean_pin_latency $::macro_clock $corner]}]
}

# Delay every other branch until the lead at FF reaches its target
# The partition's tree speeds up more from SS to FF than the macro branch,
# which is mostly wire, so a lead set at SS shrinks at FF. A buffer goes in on
# each clock port ahead of every load but the macro branch, so that the
# registers of clk, aclk and the partitions keep their balance.
# A port load belongs to the macro branch when it is the branch's first delay
# or root buffer, or a repeater chain that leads to one.
proc feeds_macro_branch {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(delay_macro_|clock_macro_root)} [$inst getName]]} {
    return 1
  }
  if {[regexp {_repeater_\d+_\d+$} [$inst getName]]} {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        return [feeds_macro_branch $load]
      }
    }
  }
  return 0
}
set lead_buffers 0
proc meet_macro_lead {} {
  global block hold_corner macro_clock_lead delay_buffer lead_buffers
  while {[set lead [macro_lead $hold_corner]] < $macro_clock_lead && $lead_buffers < 20} {
    foreach clock {clk aclk} {
      set net [[$block findBTerm $clock] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![feeds_macro_branch $iterm]} {
          lappend loads $iterm
        }
      }
      insert_clock_buffer "delay_lead_${clock}_$lead_buffers" $delay_buffer $net $loads
    }
    incr lead_buffers
    global_connect
    estimate_parasitics -placement
  }
}
meet_macro_lead

# Break the long wires between the clock ports and the branch roots
# The clk port stands on the west edge and the branch roots at the die
# centre, 95 um away. In run 28 the lead buffer drove that wire to the
# partition branch alone (1.4 kohm, 23 fF extracted), and the partition clock
# pins arrived 23 ps later at FF after detailed routing than global routing
# had estimated (202.5 to 225.4 ps), 13 ps of it on that one wire. Hold into
# the partitions, repaired on the estimate, kept 5.5 ps at sign-off. The port
# nets and the lead buffers' nets get the branches' repeaters, and the lead
# is met again, since the macro branch's repeaters take some of it. The nets
# inside a tree are left as the tree stage balanced them: run 32 repeated the
# register tree's 131 um trunk as well, which clocked the gated registers
# under it 40 ps later at SS than the ungated ones beside it, and setup from
# tag_ready missed by 16.1 ps at global route.
set port_repeaters 0
foreach clock {clk aclk} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found x y
  incr port_repeaters [repeat_clock_loads "clock_port_$clock" [$bterm getNet] $x $y $branch_repeater_length]
}
foreach inst [$block getInsts] {
  if {[regexp {^delay_lead_} [$inst getName]]} {
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found x y
    incr port_repeaters [repeat_clock_loads [$inst getName] [$output getNet] $x $y $branch_repeater_length]
  }
}
puts "repair: $port_repeaters repeaters between the clock ports and the branch roots"
global_connect
estimate_parasitics -placement
meet_macro_lead
set figures [open $reports/8_repair_lead.txt w]
foreach corner $cts_corners {
  set value [macro_lead $corner]
  puts $figures [format "macro_lead_%s_ps %7.1f" [string tolower $corner] $value]
  puts [format "repair: macro clock lead %.1f ps at %s after %d lead buffers on each clock port" \
    $value $corner $lead_buffers]
}
close $figures

# Repair slew, capacitance and fanout
puts "repair: repair_design"
set held [hold_heavy_partition_nets 100]
repair_design -slew_margin $slew_margin
estimate_parasitics -placement

# Repair setup at SS, then hold at FF with a margin for extraction
puts "repair: repair_timing setup"
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100
puts "repair: repair_timing hold"
repair_timing -hold -hold_margin $tree_hold_margin

if {[llength $held]} {
  unset_dont_touch $held
}

# Legalize
puts "repair: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_blocks
check_supplies

# Report timing in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_timing_reports 8_repair $reports
report_cell_mix $reports/8_repair_cells.txt

# Report hold at the macro inputs at the fast corner
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell" *] -filter "direction == input"]
tee -quiet -file $reports/8_repair_macro_hold.txt [list report_checks -path_delay min -corner $hold_corner \
  -to $macro_inputs -group_path_count 10 -endpoint_path_count 1 -digits 1]
tee -quiet -append -file $reports/8_repair_macro_hold.txt [list report_checks -path_delay min -corner $hold_corner \
  -to $macro_inputs -group_path_count 40 -endpoint_path_count 1 -format end -digits 1]
set worst ""
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
puts "repair: worst hold at the macro inputs $worst ps"

write_db $out/8_repair.odb
puts "repair: wrote $out/8_repair.odb"
