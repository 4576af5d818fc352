# Pin placement of hsr_top

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(TOP_OUT)
set_thread_count $thread_count

read_db $out/2_floorplan.odb
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports of one interface, bus bits in ascending order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set base $name
        set bit 0
        regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit
        lappend found [list $base $bit $name]
        break
      }
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $patterns"
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Place a row of pins centred on an edge, on every other track of the layer
proc place_row {names edge centre layer} {
  global dbu die_width die_height
  set tech [ord::get_db_tech]
  set routing [$tech findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $routing]
  if {$edge in {west east}} {
    set origin [lindex [$grid getGridY] 0]
  } else {
    set origin [lindex [$grid getGridX] 0]
  }
  set pitch [expr {2 * [$routing getPitch]}]
  set width [expr {double([$routing getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  set first [expr {round($centre * $dbu) - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {$origin + (($first - $origin) / $pitch) * $pitch}]
  foreach name $names {
    set along [expr {double($first) / $dbu}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $length $width] }
      east  { set location [list $die_width $along]; set size [list $length $width] }
      north { set location [list $along $die_height]; set size [list $width $length] }
      south { set location [list $along 0]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $pitch
  }
  puts [format "pins: %d on the %s edge on %s, %.2f um wide around %.2f um" [llength $names] $edge $layer \
    [expr {[llength $names] * double($pitch) / $dbu}] $centre]
}

# Group the ports by interface, with the controls amid their data
set record_data [ports_matching {rec_data*}]
set half [expr {[llength $record_data] / 2}]
set record_ports [concat [lrange $record_data 0 [expr {$half - 1}]] \
  [ports_matching {clk rst_n rec_valid rec_ready}] [lrange $record_data $half end]]
set tag_data [ports_matching {tag_data*}]
set half [expr {[llength $tag_data] / 2}]
set tag_ports [concat [lrange $tag_data 0 [expr {$half - 1}]] \
  [ports_matching {tag_valid tag_last tag_ready}] [lrange $tag_data $half end]]
set axi_ports [concat [ports_matching {aclk aresetn}] [ports_matching {s_axi_*}]]
set scan_ports [concat [ports_matching {scan_en}] [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
set grouped [expr {[llength $record_ports] + [llength $tag_ports] + [llength $axi_ports] + [llength $scan_ports]}]
if {$grouped != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $grouped}] ports belong to no interface"
}

# Records and clock west, tags east, both at mid-height on M6 above the partitions
place_row $record_ports west [expr {$die_height / 2}] $pin_layer_horizontal
place_row $tag_ports east [expr {$die_height / 2}] $pin_layer_horizontal

# AXI4-Lite north and scan south, on M7 over the spine
place_row $axi_ports north [expr {$die_width / 2}] $pin_layer_vertical
place_row $scan_ports south [expr {$die_width / 2}] $pin_layer_vertical

# Check that every port has its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin"
  }
}

write_db $out/3_pins.odb
puts "pins: wrote $out/3_pins.odb"
