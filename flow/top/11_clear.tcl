# Route the signal nets of markers beside supply shapes on new guides
#
# Run 53's route left one M6 spacing marker between VDD and net2390, where
# the net crossed the M6 pad of the supply's M5-to-M8 via stack at the east
# edge of a tag macro. The router holds a 54 nm wide M6 shape to 72 nm of
# spacing (the layer's spacing table for widths over 33 nm), so the pad,
# 522 nm tall, keeps eleven M6 tracks: the eight that it covers, one below
# and two above. Every other M6 track across the stack there carried a long
# wire; the detailed route of every net kept the marker through 20
# iterations, and three rounds that routed the net again on its old guides
# left it there too (4 markers).
#
# The router's last report on the database is read. Around the supply's
# shapes at each marker that names a supply net, grown by the spacing that
# the layer's rules ask of the shape and half a wire width, the marker's
# layer gets no global-routing capacity. The signal nets of every marker
# get new guides from a global route with that (CLEAR_STEP=guides, a
# session of its own, since it takes every wire off), and are then routed
# again on them around the kept wires (CLEAR_STEP=route). With no marker
# the stage writes the database as it read it.

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] common eco.tcl]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/11_eco.odb
read_top_corners $cts_corners $repair_flavours
set_top_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The markers that the route and the round left
# The newest of the route's report and the round's reports is the last
# that the router wrote on this database; the round's recipe deletes the
# reports of earlier rounds. The router's checker run alone on the whole
# die (drt::check_drc) read 453 markers on run 53's database where the
# router's own last report had one, and took 31 GB, so it is not used.
set candidates [glob -nocomplain $reports/10_route_drc.rpt $reports/11_eco_drc.rpt \
  $reports/11_eco_*markers_*.rpt]
if {![llength $candidates]} {
  error "clear: no router report of the route or the round in $reports"
}
set check [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $candidates] end]
set markers [eco_markers $check]
puts "clear: [file tail $check], the router's last report, holds $markers markers"

# Each marker as its nets, layer and box in database units
proc clear_marker_list {report dbu} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set list {}
  set pattern {srcs:\s*([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s+(\S+)}
  foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set names [lmap source [split [string trim $sources]] {
      regsub {^net:} $source {} name
      expr {$name eq "" ? [continue] : $name}
    }]
    lappend list [list $names $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  if {[llength $list] != [eco_markers $report]} {
    error "clear: read [llength $list] of [eco_markers $report] markers in $report"
  }
  return $list
}

# The rectangles of a supply net's special wires on a layer that touch a box
proc clear_supply_shapes {net layer box} {
  lassign $box x1 y1 x2 y2
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
      if {[$sbox xMax] < $x1 || [$sbox xMin] > $x2 || [$sbox yMax] < $y1 || [$sbox yMin] > $y2} continue
      lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $shapes
}

# The spacing that the layer's rules ask of a shape of this size
proc clear_shape_spacing {layer shape} {
  lassign $shape x1 y1 x2 y2
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set length [expr {max($x2 - $x1, $y2 - $y1)}]
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing $width $length])}]
  }
  return $spacing
}

set guide_file $out/11_clear_guides.txt
if {$::env(CLEAR_STEP) ni {guides route}} {
  error "clear: CLEAR_STEP is $::env(CLEAR_STEP), not guides or route"
}
if {$markers == 0 && $::env(CLEAR_STEP) eq "guides"} {
  close [open $guide_file w]
  puts "clear: no marker, no new guides"
  exit
}
if {$markers > 0} {
  set held {}
  set nets [dict create]
  foreach marker [clear_marker_list $check $dbu] {
    lassign $marker names layer_name box
    set supply {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "clear: a marker names $name, which the block does not hold"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supply $net
      } else {
        dict set nets [$net getName] $net
      }
    }
    if {![llength $supply]} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "clear: a supply marker lies on $layer_name, which is no routing layer"
    }
    foreach net $supply {
      set shapes [clear_supply_shapes $net $layer_name $box]
      if {![llength $shapes]} {
        error "clear: no [$net getName] shape on $layer_name at the marker $box"
      }
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set grow [expr {[clear_shape_spacing $layer $shape] + [$layer getWidth] / 2}]
        set key [list $layer_name [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        if {$key in $held} continue
        lappend held $key
        puts "clear: [$net getName] on $layer_name at $x1 $y1 $x2 $y2 is held clear by $grow nm for the global route"
      }
    }
  }
  if {![dict size $nets]} {
    error "clear: $markers markers name no signal net"
  }

  if {$::env(CLEAR_STEP) eq "guides"} {
    # New guides for the marker nets, with the held tracks taken away
    # The global router neither routes a net that has wires nor sees the
    # usage of the wires that are kept (a global route of run 53's routed
    # database returned at once with net2390's old guides), so this
    # session takes every signal net's wires and guides off and routes the
    # whole design globally, with the layer adjustments of the global route
    # and no capacity on the marker's layer in the gcells of each held box.
    # Only the marker nets' guides are kept, in a file for the next session.
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      $net clearGuides
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    foreach {layer_name adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer_name $adjustment
    }
    foreach key $held {
      lassign $key layer_name x1 y1 x2 y2
      set_global_routing_region_adjustment [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}] \
        -layer $layer_name -adjustment 1.0
    }
    puts "clear: global routing the design for new guides of [dict size $nets] nets: [join [dict keys $nets]]"
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
      -congestion_report_file $reports/11_clear_congestion.rpt

    # Write the marker nets' guides, and count those over a held box
    set crossing 0
    set channel [open $guide_file.tmp w]
    foreach net [dict values $nets] {
      set guides [lreverse [$net getGuides]]
      if {![llength $guides]} {
        error "clear: the global route gave [$net getName] no guides"
      }
      foreach guide $guides {
        set layer_name [[$guide getLayer] getName]
        set via_layer [$guide getViaLayer]
        set gbox [$guide getBox]
        puts $channel [list [$net getName] $layer_name [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
          [$gbox xMin] [$gbox yMin] [$gbox xMax] [$gbox yMax] [$guide isCongested] [$guide isJumper] \
          [$guide isConnectedToTerm]]
        foreach key $held {
          lassign $key hlayer x1 y1 x2 y2
          if {$hlayer eq $layer_name && [$gbox xMax] > $x1 && [$gbox xMin] < $x2 &&
              [$gbox yMax] > $y1 && [$gbox yMin] < $y2} {
            puts "clear: [$net getName] has a guide on $layer_name over a held box"
            incr crossing
          }
        }
      }
      puts "clear: [$net getName] has [llength $guides] new guides"
    }
    close $channel
    file rename -force $guide_file.tmp $guide_file
    puts "clear: $crossing new guides lie over a held box; wrote $guide_file"
    exit
  }

  # Give the marker nets their new guides and take their wires off
  set channel [open $guide_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set guided [dict create]
  foreach line $lines {
    lassign $line name layer_name via_name x1 y1 x2 y2 congested jumper term
    if {![dict exists $nets $name]} {
      error "clear: $guide_file holds guides of $name, which no marker names"
    }
    set net [dict get $nets $name]
    if {![dict exists $guided $name]} {
      $net clearGuides
      dict set guided $name 0
    }
    set via_layer [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
    set box [odb::new_Rect [odb::new_Point $x1 $y1] [odb::new_Point $x2 $y2]]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    dict incr guided $name
  }
  if {[dict size $guided] != [dict size $nets]} {
    error "clear: $guide_file guides [dict size $guided] of the [dict size $nets] marker nets"
  }
  puts "clear: new guides for [dict size $guided] nets from $guide_file; took the wires off [eco_clear_wires [dict values $nets]] nets"

  # Route the nets on their new guides
  eco_route $reports/11_clear $route_end_iteration $out/11_clear_failed.odb
  global_connect
  check_supply_pins
}

write_db $out/11_clear.odb
puts "clear: wrote $out/11_clear.odb"
