# Pin placement of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(EVAL_OUT)
set_thread_count $thread_count

read_db $out/2_floorplan.odb
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_x [$die xMax]
set die_height [$die yMax]

# Every pin sits on the east edge on M4, on every other track. The partition
# is placed R0 in the west column and MY in the east one, so the pin heights
# hold in both.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
set track_origin [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 0]
set slot_pitch [expr {2 * $track_pitch}]
set pin_width [$layer getWidth]
set pin_length [expr {4 * $pin_width}]

# List the free places, clear of the corners by a micron
set free {}
set corner_clearance $dbu
for {set y $track_origin} {$y <= $die_height - $corner_clearance} {incr y $slot_pitch} {
  if {$y >= $corner_clearance} {
    dict set free $y 1
  }
}
puts "pins: [dict size $free] places on the east edge at [expr {double($slot_pitch) / $dbu}] um"

proc place_at {port y} {
  global free edge_x dbu pin_layer pin_length pin_width
  if {![dict exists $free $y]} {
    error "pins: no free place at [expr {double($y) / $dbu}] um for $port"
  }
  dict unset free $y
  place_pin -pin_name $port -layer $pin_layer \
    -location [list [expr {double($edge_x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]] \
    -force_to_die_boundary
}

# Bits of a bus in ascending order
proc ports_of {pattern} {
  set ports [get_ports $pattern]
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> bit
    if {![info exists bit]} { set bit 0 }
    lappend names [list $name $bit]
    unset bit
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $names] {
    lappend sorted [lindex $entry 0]
  }
  return $sorted
}

# Read the depth macro's pin heights from its own view
set macro_db [odb::dbDatabase_create]
odb::read_lef $macro_db $tech_lef
odb::read_lef $macro_db $depth_macro_lef
set macro [$macro_db findMaster $depth_macro]
set macro_dbu [[$macro_db getTech] getDbUnitsPerMicron]
proc macro_pin_y {name} {
  global macro macro_dbu dbu
  set box [[lindex [[$macro findMTerm $name] getMPins] 0] getBBox]
  return [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $macro_dbu * $dbu)}]
}

# Stack the three depth macros of column A on the slot grid, centred on the
# edge, so that each data pin faces its macro pin across the channel
set macro_height [expr {round(double([$macro getHeight]) / $macro_dbu * $dbu)}]
set macro_pitch [expr {int(ceil(double($macro_height) / $slot_pitch)) * $slot_pitch}]
set stack_height [expr {$depth_macros * $macro_pitch}]
if {$stack_height > $die_height} {
  error "pins: the depth macro stack ([expr {double($stack_height) / $dbu}] um) is taller than the partition"
}
set stack_base [expr {(($die_height - $stack_height) / 2 / $slot_pitch) * $slot_pitch}]
puts [format "pins: depth macro k faces the edge from %.3f + %.3f k um" \
  [expr {double($stack_base) / $dbu}] [expr {double($macro_pitch) / $dbu}]]

# Place depth read and write data facing their macro's pins
set bits 0
foreach mterm [$macro getMTerms] {
  if {[string match {rdata_out\[*\]} [$mterm getName]]} {
    incr bits
  }
}
if {$depth_macros * $bits != [llength [get_ports drd_data*]]} {
  error "pins: $depth_macros macros of $bits bits do not match drd_data"
}
for {set k 0} {$k < $depth_macros} {incr k} {
  set base [expr {$stack_base + $k * $macro_pitch}]
  for {set j 0} {$j < $bits} {incr j} {
    set bit [expr {$k * $bits + $j}]
    place_at "drd_data\[$bit\]" [expr {$base + [macro_pin_y "rdata_out\[$j\]"]}]
    place_at "dwr_data\[$bit\]" [expr {$base + [macro_pin_y "wdata_in\[$j\]"]}]
  }
}

# Place depth addresses, enables and masks facing the middle macro
set base [expr {$stack_base + ($depth_macros / 2) * $macro_pitch}]
foreach port [ports_of drd_addr*] {
  regexp {\[(\d+)\]} $port -> bit
  place_at $port [expr {$base + [macro_pin_y "raddr_in\[$bit\]"]}]
}
foreach port [ports_of dwr_addr*] {
  regexp {\[(\d+)\]} $port -> bit
  place_at $port [expr {$base + [macro_pin_y "waddr_in\[$bit\]"]}]
}
foreach port [ports_of dwr_mask*] {
  regexp {\[(\d+)\]} $port -> sample
  place_at $port [expr {$base + [macro_pin_y "wmask_in\[[expr {8 * $sample}]\]"]}]
}
place_at drd_en [expr {$base + [macro_pin_y ren_in]}]
place_at dwr_en [expr {$base + [macro_pin_y wen_in]}]

# Give a group the free places nearest its anchor, in ascending bit order
proc place_group {ports anchor} {
  global free
  set distances {}
  foreach y [dict keys $free] {
    lappend distances [list $y [expr {abs($y - $anchor)}]]
  }
  set places {}
  foreach entry [lrange [lsort -integer -index 1 $distances] 0 [expr {[llength $ports] - 1}]] {
    lappend places [lindex $entry 0]
  }
  if {[llength $places] < [llength $ports]} {
    error "pins: [llength $ports] pins from [lindex $ports 0] find only [llength $places] places"
  }
  foreach port $ports y [lsort -integer $places] {
    place_at $port $y
  }
}

# Place scan at the south end
place_group [concat [ports_of scan_en] [ports_of scan_in*] [ports_of scan_out*]] 0

# Place the clock and reset in the middle
set middle [expr {$die_height / 2}]
place_group [list clk rst_n] $middle

# Place tag writes facing the upper tag macro, which the top centres on the
# partition next to the depth macros
place_group [concat [ports_of twr_en] [ports_of twr_addr*] [ports_of twr_mask*] [ports_of twr_tag*]] \
  [expr {$middle + $macro_pitch / 2}]

# Place the record and control ports around the middle
place_group [concat [ports_of prim_valid] [ports_of prim_data*] [ports_of prim_credit]] $middle
place_group [concat [ports_of clr_en] [ports_of clr_addr*] [ports_of cfg_clear_depth*] [ports_of cfg_clear_tag*]] $middle
place_group [concat [ports_of part_id*] [ports_of done] [ports_of stat_block] [ports_of stat_prim]] $middle

# Check that every port has its pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "pins: [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports have no pin"
}

# Write the pin table for the top
set table [open $out/reports/pins.txt w]
puts $table [format "# depth macro k (bits 64k+63:64k), R0 facing the edge, at y = %.3f + %.3f k um" \
  [expr {double($stack_base) / $dbu}] [expr {double($macro_pitch) / $dbu}]]
puts $table [format "%-24s %10s %6s" port y_um layer]
set rows {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend rows [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach row [lsort -real -index 1 $rows] {
  puts $table [format "%-24s %10.3f %6s" [lindex $row 0] [lindex $row 1] $pin_layer]
}
close $table
puts "pins: placed [llength [$block getBTerms]] pins, table in $out/reports/pins.txt"

write_db $out/3_pins.odb
puts "pins: wrote $out/3_pins.odb"
