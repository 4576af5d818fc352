# Threshold-voltage swap on the routed hsr_eval, without new routing
#
# The routed ECO did not converge on this partition (runs 11, 17 and 18), so
# the last setup and hold misses are fixed by swapping cells between the LVT
# and SLVT flavours, whose layouts have the same outline and pins: the wires
# stay as routed, and only the stream changes.
# - Setup at SS: each LVT cell on the data path of an endpoint with less
#   than the setup margin becomes SLVT, the worst path first.
# - Hold at FF: the leaf clock buffer that clocks an endpoint with less than
#   the hold margin becomes SLVT, which clocks it earlier, if setup at SS
#   stays above the margin on every register of that leaf.
# - Slew at SS: the LVT driver of a net with a pin over the limit becomes
#   SLVT, which drives it harder.
# - Hold at SS and FF: each LVT logic cell on the data path of an endpoint
#   with less than the hold margin becomes RVT, which is slower, where that
#   endpoint gains. The RVT layouts have the same outline and pins as well.
# A swap is undone where it takes the other check's worst slack lower, and
# below its margin, or adds a slew violation.

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set source $::env(SWAP_SOURCE)
set reports $out/reports
set_thread_count $thread_count

# Margins over sign-off's 0 ps, for the 4 to 6 ps that flat timing takes
# from a block's hold, and for the difference between the flow's extraction
# and sign-off's
set swap_setup_margin 5
set swap_hold_margin 6

# The swap reads the RVT flavour besides the two that repair uses
set swap_flavours [concat $repair_flavours R]
set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

read_db $out/$source.odb
read_lef $rvt_lef
read_corner_views $cts_corners $swap_flavours
read_tree_constraints $func_sdc $reports/11_swap_sdc.log
set_false_path -from [get_ports scan_en]
foreach corner $cts_corners {
  read_spef -corner $corner $out/$source.spef
}

# Hold the scan inputs 15 ps earlier than their functional budget, as the
# ECO round does: sign-off counts their budget from a register whose clock
# comes earlier than the one that the mean picks in this session (run 18:
# scan_in[7] held +9.6 ps here and -0.4 ps in sign-off, at SS).
set_input_delay {*}[at_mean_arrival clk] -min 25 -add_delay [get_ports scan_in*]
write_timing_reports 11_swap_before $reports

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# The twin of an LVT cell in another flavour (SL or R), or an empty string
proc flavour_twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swap {inst master} {
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] $master
  return $old
}

# The database instance of a name as the timer prints it
# The database keeps the brackets of flattened names escaped.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The instance that drives a register's clock pin, or an empty string
# (read from the database, since names with brackets are patterns to get_pins)
proc clock_driver {register} {
  set inst [db_inst $register]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set block [ord::get_db_block]
puts [format "swap: before, setup %.1f ps at SS, hold %.1f ps at FF" [worst max] [worst min]]

# Setup: swap the data path of each failing endpoint, worst first
set swapped_setup 0
for {set round 1} {$round <= 30 && [worst max] < $swap_setup_margin} {incr round} {
  # Collect the cells first, since a swap invalidates the paths found
  set names {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $swap_setup_margin] {
    foreach point [get_property $path points] {
      if {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst_name]} {
        lappend names $inst_name
      }
    }
  }
  set changed 0
  foreach inst_name [lsort -unique $names] {
    set inst [db_inst $inst_name]
    if {$inst eq "NULL"} continue
    set twin [flavour_twin $inst SL]
    if {$twin eq ""} continue
    set hold_before [worst min]
    set old [swap $inst $twin]
    if {[worst min] < min($hold_before, $swap_hold_margin)} {
      swap $inst $old
      continue
    }
    incr changed
  }
  incr swapped_setup $changed
  puts [format "swap: setup round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $round $changed [worst max] [worst min]]
  if {$changed == 0} break
}

# Hold: clock the failing endpoints earlier through an SLVT leaf buffer
set swapped_hold 0
set tried {}
for {set round 1} {$round <= 20 && [worst min] < $swap_hold_margin} {incr round} {
  set changed 0
  set leaves {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $swap_hold_margin] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $path endpoint]] -> register]} continue
    set leaf_name [clock_driver $register]
    if {$leaf_name ne ""} {
      lappend leaves $leaf_name
    }
  }
  foreach leaf_name [lsort -unique $leaves] {
    set leaf [$block findInst $leaf_name]
    if {$leaf eq "NULL" || [$leaf getName] in $tried} continue
    lappend tried [$leaf getName]
    set twin [flavour_twin $leaf SL]
    if {$twin eq ""} continue
    set before [worst min]
    set setup_before [worst max]
    set old [swap $leaf $twin]
    if {[worst max] < min($setup_before, $swap_setup_margin) || [worst min] < $before} {
      swap $leaf $old
      puts "swap: leaf [$leaf getName] kept at $old"
      continue
    }
    puts "swap: leaf [$leaf getName] to $twin"
    incr changed
  }
  incr swapped_hold $changed
  puts [format "swap: hold round %d, %d leaf buffers to SLVT, setup %.1f ps, hold %.1f ps" \
    $round $changed [worst max] [worst min]]
  if {$changed == 0} break
}

# Pins over the slew limit, as the timer reports them
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "swap: parsed [llength $pins] slew violations of $count"
  }
  return $pins
}

# The instance that drives the net of a pin, or an empty string
proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# Slew: drive each net with a pin over the limit from an SLVT driver
set swapped_slew 0
set slew_before [sta::max_slew_violation_count]
set drivers {}
foreach pin [slew_violators] {
  set driver [net_driver $pin]
  if {$driver ne ""} {
    lappend drivers $driver
  }
}
foreach name [lsort -unique $drivers] {
  set inst [db_inst $name]
  if {$inst eq "NULL"} continue
  set twin [flavour_twin $inst SL]
  if {$twin eq ""} {
    puts "swap: slew driver $name has no SLVT twin"
    continue
  }
  set count_before [sta::max_slew_violation_count]
  set setup_before [worst max]
  set hold_before [worst min]
  set old [swap $inst $twin]
  if {[sta::max_slew_violation_count] > $count_before || [worst max] < min($setup_before, $swap_setup_margin) \
      || [worst min] < min($hold_before, $swap_hold_margin)} {
    swap $inst $old
    puts "swap: slew driver $name kept at $old"
    continue
  }
  puts "swap: slew driver $name to $twin"
  incr swapped_slew
}
puts [format "swap: slew, %d drivers to SLVT, slew violations %d before and %d after" \
  $swapped_slew $slew_before [sta::max_slew_violation_count]]

# The worst hold slack of one endpoint pin
proc endpoint_hold {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "swap: no endpoint $name"
  }
  return [sta::time_sta_ui [get_property $object slack_min]]
}

# Hold: slow the data path of each endpoint under the margin with RVT cells
# Registers and clock gates stay as they are: only the logic and buffers
# between them change.
set swapped_rvt 0
set tried_rvt {}
for {set round 1} {$round <= 20 && [worst min] < $swap_hold_margin} {incr round} {
  set changed 0
  set targets {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $swap_hold_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name]} {
        lappend cells $inst_name
      }
    }
    lappend targets [list $endpoint $cells]
  }
  foreach target $targets {
    lassign $target endpoint cells
    foreach inst_name $cells {
      if {$inst_name in $tried_rvt} continue
      set inst [db_inst $inst_name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_flop_pattern $master] || [regexp $::clock_gate_pattern $master]} continue
      set twin [flavour_twin $inst R]
      if {$twin eq ""} continue
      lappend tried_rvt $inst_name
      set own_before [endpoint_hold $endpoint]
      set setup_before [worst max]
      set hold_before [worst min]
      set count_before [sta::max_slew_violation_count]
      set old [swap $inst $twin]
      if {[endpoint_hold $endpoint] <= $own_before || [worst max] < min($setup_before, $swap_setup_margin) \
          || [worst min] < $hold_before || [sta::max_slew_violation_count] > $count_before} {
        swap $inst $old
        continue
      }
      incr changed
    }
  }
  incr swapped_rvt $changed
  puts [format "swap: hold round %d, %d data cells to RVT, setup %.1f ps, hold %.1f ps" \
    $round $changed [worst max] [worst min]]
  if {$changed == 0} break
}

puts [format "swap: %d data cells and %d leaf buffers to SLVT, %d slew drivers to SLVT, %d data cells to RVT" \
  $swapped_setup $swapped_hold $swapped_slew $swapped_rvt]
puts [format "swap: setup %.1f ps, hold %.1f ps, %d slew violations" \
  [worst max] [worst min] [sta::max_slew_violation_count]]
write_timing_reports 11_swap $reports
report_logic_mix $reports/11_swap_cells.txt
set rvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    incr rvt
  }
}
puts "cells: RVT          $rvt (counted as LVT above)"

write_db $out/11_swap.odb
file copy -force $out/$source.spef $out/11_swap.spef
puts "swap: wrote $out/11_swap.odb"
