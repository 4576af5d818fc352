# Floorplan of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(TOP_OUT)
set_thread_count $thread_count

# Read the netlist
read_top_views
read_top_timing $synth_corner $synth_flavours
read_verilog $out/1_synth.v
link_design hsr_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Find the partitions and macros
set partitions [dict create]
set macros {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq $partition_cell} {
    if {![regexp {u_eval_(\d+)$} [$inst getName] -> index]} {
      error "floorplan: partition [$inst getName] is not named u_eval_<index>"
    }
    dict set partitions $index $inst
  } elseif {$cell eq $macro_cell} {
    lappend macros $inst
  }
}
if {[dict size $partitions] != 8 || [llength $macros] != 40} {
  error "floorplan: found [dict size $partitions] partitions and [llength $macros] macros, not 8 and 40"
}

# Give each macro to the partition that drives its write enable
set depth_macros [dict create]
set tag_macros [dict create]
foreach macro $macros {
  set owner ""
  foreach iterm [[[$macro findITerm wen_in] getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] getName] eq $partition_cell && $pin in {dwr_en twr_en}} {
      regexp {u_eval_(\d+)$} [[$iterm getInst] getName] -> owner
      set kind $pin
    }
  }
  if {$owner eq ""} {
    error "floorplan: no partition drives the write enable of [$macro getName]"
  }
  if {$kind eq "dwr_en"} {
    dict lappend depth_macros $owner $macro
  } else {
    dict lappend tag_macros $owner $macro
  }
}
dict for {index partition} $partitions {
  if {[llength [dict get $depth_macros $index]] != 3 || [llength [dict get $tag_macros $index]] != 2} {
    error "floorplan: u_eval_$index drives [llength [dict get $depth_macros $index]] depth and\
      [llength [dict get $tag_macros $index]] tag macros, not 3 and 2"
  }
}
puts "floorplan: 8 partitions, each with 3 depth and 2 tag macros"

# Find the height above the partition's origin at which a macro's data pins face the partition's
proc facing_height {macro partition} {
  set offsets [dict create]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(rdata_out|wdata_in)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $partition} continue
      set outer [[$other getMTerm] getBBox]
      set inner [[$iterm getMTerm] getBBox]
      dict incr offsets [expr {([$outer yMin] + [$outer yMax] - [$inner yMin] - [$inner yMax]) / 2}]
    }
  }
  if {![dict size $offsets]} {
    error "floorplan: [$macro getName] shares no data net with [$partition getName]"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $offsets] 0]
  return $best
}

# Read the outlines from the views
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
puts [format "floorplan: partition %.3f x %.3f um, macro %.3f x %.3f um" \
  $partition_width $partition_height $macro_width $macro_height]

# Keep partitions on a grid of rows and M4 tracks, so that their pins meet the top's tracks
set track_m4 0.048
set partition_grid [expr {8 * $row_height}]
set tag_pitch [snap_up $macro_height [expr {2 * $track_m4}]]
set tag_stack [expr {$tag_pitch + $macro_height}]

# Size the strip for the top's own cells at 55%, with 30% for repair, and no less than the minimum
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Stack four slots with channels between them, and a row above and below the core
set slot_pitch [snap_down [expr {$partition_height + $channel_limit}] $partition_grid]
set south_y [snap_up $row_height $track_m4]
set die_height [snap_up [expr {$south_y + 3 * $slot_pitch + $partition_height + $track_m4 + $row_height}] $row_height]
set core_height [expr {$die_height - 2 * $row_height}]
set strip_needed [expr {1.3 * $cell_area / (0.55 * $core_height)}]
set strip [expr {max($strip_minimum, $strip_needed)}]

# Lay out the west half, and the east half as its mirror image
set west_a [snap_down [expr {$partition_width + $channel_limit}] $site_width]
set west_b [expr {$west_a + $macro_width}]
set strip_west [expr {$west_b + $macro_width}]
set die_width [snap_up [expr {2 * $strip_west + $strip}] [expr {2 * $site_width}]]
set strip_east [expr {$die_width - $strip_west}]
set east_b $strip_east
set east_a [expr {$east_b + $macro_width}]
set east_partition [expr {$die_width - $partition_width}]
set side_channel [expr {$west_a - $partition_width}]

puts [format "floorplan: top cells %.0f um2 need a %.2f um strip, which is %.3f um" \
  $cell_area $strip_needed [expr {$strip_east - $strip_west}]]
puts [format "floorplan: width  %.3f = 2 x (%.3f partition + %.3f channel + 2 x %.3f macro) + %.3f strip" \
  $die_width $partition_width $side_channel $macro_width [expr {$strip_east - $strip_west}]]
puts [format "floorplan: height %.3f = 4 x %.3f partition + 3 x %.3f channel + %.3f margin" \
  $die_height $partition_height [expr {$slot_pitch - $partition_height}] \
  [expr {$die_height - 3 * $slot_pitch - $partition_height}]]

# Make the die, rows and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place one block and fix it
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place slot by slot from north to south: partitions k and k+4, column A
# with the depth macros facing the partition, column B with the tag macros
# facing the strip
for {set slot 0} {$slot < 4} {incr slot} {
  set y [expr {$south_y + (3 - $slot) * $slot_pitch}]
  foreach index [list $slot [expr {$slot + 4}]] side {west east} {
    set partition [dict get $partitions $index]
    if {$side eq "west"} {
      place_fixed $partition 0 $y R0
      lassign [list $west_a R0 $west_b MY] column_a orient_a column_b orient_b
    } else {
      place_fixed $partition $east_partition $y MY
      lassign [list $east_a MY $east_b R0] column_a orient_a column_b orient_b
    }

    # Place depth macros where their data pins face the partition's
    foreach macro [dict get $depth_macros $index] {
      set height [expr {$y + double([facing_height $macro $partition]) / $dbu}]
      place_fixed $macro $column_a [snap_down $height $track_m4] $orient_a
    }

    # Stack tag macros on the middle of the slot
    set bottom [snap_down [expr {$y + ($partition_height - $tag_stack) / 2.0}] $track_m4]
    set level 1
    foreach macro [lsort -command by_name [dict get $tag_macros $index]] {
      place_fixed $macro $column_b [expr {$bottom + $level * $tag_pitch}] $orient_b
      incr level -1
    }
  }
}
check_blocks

# Keep rows off the blocks and their halos, then add taps
# A tap every 25 um, staggered by row, keeps every cell well within the kit's 30 um.
cut_rows -halo_width_x $block_halo_x -halo_width_y $block_halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# Write the block table
set table [open $out/reports/2_floorplan_blocks.txt w]
puts $table [format "die %.3f %.3f strip %.3f %.3f" $die_width $die_height $strip_west $strip_east]
foreach inst [lsort -command by_name [concat [dict values $partitions] $macros]] {
  set box [$inst getBBox]
  puts $table [format "%-32s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $table
report_design_area

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
puts "floorplan: wrote $out/2_floorplan.odb"
