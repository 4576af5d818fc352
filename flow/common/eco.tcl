# Timing ECO on a routed database

# Record each instance's cell and place, and each net's pin count
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

# List the signal nets on new, resized or moved cells and those whose pins changed
proc eco_touched_nets {snapshot} {
  lassign $snapshot cells nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $nets $name] || [dict get $nets $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# Put the fill back where it stood, in its orientation, except where changed
# cells now stand
# Refilled across the block, decap cells with their M1 shapes land under kept
# wires, and the partition's first ECO route started from 622 markers. Up to
# run 20 the fill came back in R0 only, so that half of it stood mirrored in
# its row.
proc eco_restore_fill {snapshot fill_pattern} {
  lassign $snapshot cells
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped 0
  dict for {name entry} $cells {
    lassign $entry master_name location orient
    if {![regexp $fill_pattern $master_name] || [$block findInst $name] ne "NULL"} continue
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    set row [expr {$y / $row_height}]
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {$right > [lindex $span 0] && $x < [lindex $span 1]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: restored $restored fill cells, left out $dropped under changed cells"
}

# Take the wires off a list of nets and return how many had wires
proc eco_clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Count the violations in a router report, or -1 when there is none
proc eco_markers {report} {
  if {![file exists $report]} {
    return -1
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $markers
}

# The nets that a router report names in its markers
# An error when the report names no net that the block holds, since the
# markers could then not be cleared.
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![dict size $nets] && [eco_markers $report] > 0} {
    error "eco: no net found in the markers of $report"
  }
  return [dict values $nets]
}

# Route away the markers that a full route left, in bounded time
# The nets in each marker lose their wires and are routed again around the
# rest, for five iterations, three rounds at most. A marker that stays is
# left in the report for sign-off's DRC to judge.
proc eco_clear_markers {report prefix} {
  for {set round 1} {$round <= 3 && [eco_markers $report] > 0} {incr round} {
    set nets [eco_marker_nets $report]
    puts "eco: marker round $round, [eco_markers $report] markers, [eco_clear_wires $nets] of [llength $nets] nets cleared"
    set report ${prefix}_markers_$round.rpt
    tee -quiet -file ${prefix}_markers_$round.log [list detailed_route -output_drc $report \
      -droute_end_iter 5 -verbose 1]
  }
  set left [eco_markers $report]
  puts "eco: $left router markers left after the marker rounds"
  return $left
}

# Route the changed nets in bounded time
# Around the kept wires the router either converges within a few iterations
# or stalls at hundreds of markers, so it gets ten. It can also stop on a pin
# without an access point (DRT-1231) beside a new cell: the wires of every net
# on that cell come off and it runs again, three times at most. Markers left
# after that go through the marker rounds when they are few, and many send
# every signal net back to its guides for a full route, which the first route
# of the level passed.
proc eco_route {prefix full_iterations failed_db} {
  set block [ord::get_db_block]
  set full 0
  for {set attempt 1} {1} {incr attempt} {
    set iterations [expr {$full ? $full_iterations : 10}]
    set route_log ${prefix}_route_$attempt.log
    file delete -force ${prefix}_drc.rpt
    puts "eco: route attempt $attempt, [expr {$full ? {every net} : {changed nets}}], $iterations iterations"
    set failed [catch {tee -quiet -file $route_log [list detailed_route -output_drc ${prefix}_drc.rpt \
      -droute_end_iter $iterations -verbose 1]} message]
    set markers [expr {$failed ? -1 : [eco_markers ${prefix}_drc.rpt]}]
    if {$markers == 0} {
      puts "eco: route attempt $attempt left no marker"
      return
    }
    if {$full} {
      write_db $failed_db
      error "eco: the full route failed on attempt $attempt with $markers markers: $message"
    }

    # Clear the nets of cells whose pins lost their access points
    set pins {}
    if {$failed} {
      set channel [open $route_log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
      close $channel
      if {![llength $pins]} {
        write_db $failed_db
        error "eco: the route stopped on attempt $attempt: $message"
      }
    }
    if {[llength $pins] && $attempt < 4} {
      set nets {}
      foreach {match pin} $pins {
        regexp {^(.*)/[^/]+$} $pin -> inst_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          error "eco: no instance for the pin $pin"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
      }
      puts "eco: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [eco_clear_wires $nets] more nets to route"
      continue
    }

    # A few markers: route their nets away around the rest
    # A marker that the first route left beside a supply strap (net2390 on M6
    # in run 53's first build) stays in the changed-net attempt, whose nets do
    # not include it, and it stayed through a full route of every net, which
    # then failed the stage. A marker that the rounds leave is left in the
    # report for sign-off's DRC to judge, as after a route with nothing to
    # repair. Hundreds of markers still go to a full route.
    if {!$failed && $markers <= 10} {
      if {![catch {eco_clear_markers ${prefix}_drc.rpt ${prefix}_attempt$attempt} left]} {
        puts "eco: attempt $attempt and its marker rounds left $left markers"
        return
      }
      puts "eco: the marker rounds after attempt $attempt stopped: $left"
    }

    # Route every signal net again from its guides
    set nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
    puts "eco: attempt $attempt left $markers markers, routing all [eco_clear_wires $nets] nets again"
    set full 1
  }
}

# Repair the routed database with the loaded parasitics and route the changes
# Takes -design to repair slew and capacitance (-slew_margin in percent),
# -setup and -hold (0 leaves either to a later stage), -setup_margin, -hold_margin,
# -utilization, -fill (cells), -prefix (of the reports), -iterations (of a
# full route), -failed (database written when the route fails) and -markers
# (a router report whose nets are routed again with the changed ones). Unchanged
# cells are locked while the new and resized ones are legalized, so the
# routed neighbourhood stays.
proc eco_repair_and_route {args} {
  array set option {-design 0 -slew_margin 0 -setup 1 -hold 1 -setup_margin 0 -hold_margin 0 \
    -utilization 100 -fill {} -prefix eco -iterations 64 -failed eco_failed.odb -markers {}}
  array set option $args
  set block [ord::get_db_block]
  set snapshot [eco_snapshot]

  # Repair on the extracted parasitics
  remove_fillers
  global_route -start_incremental
  if {$option(-design)} {
    puts "eco: repair_design, slew margin $option(-slew_margin)%"
    repair_design -max_utilization $option(-utilization) -slew_margin $option(-slew_margin)
  }
  if {$option(-setup) && [sta::worst_slack_cmd max] < 0} {
    # Leave buffer removal out, since its slew estimate crashed on the top's
    # trees (signal 11 in Resizer::stitchTrees)
    puts "eco: repair_timing setup"
    repair_timing -setup -setup_margin $option(-setup_margin) -repair_tns 100 -skip_buffer_removal \
      -max_utilization $option(-utilization)
  }
  if {$option(-hold)} {
    puts "eco: repair_timing hold"
    repair_timing -hold -hold_margin $option(-hold_margin) -max_utilization $option(-utilization)
  }

  # Legalize only the new and resized cells
  lassign $snapshot cells
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed [$inst getName]
    }
  }

  # Keep a site free on each side of a changed cell
  # Abutted to a new cell, the pins of kept scan flops lost their access
  # points (DRT-1231), a different pin in each of three route attempts on
  # the partition.
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells $changed] -left 1 -right 1
  }
  detailed_placement
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells $changed] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fill before routing, the old fill first and plain filler in the gaps
  # Decap placed after routing can break spacing to the wires. The placer
  # keeps the rows as it last read them, so it reads them again, every cell
  # locked, before it fills: filled from the rows of the legalization above,
  # 108,434 fillers landed on the restored fill in run 20's first attempt,
  # and 108,188 in run 18's ECO.
  eco_restore_fill $snapshot {^(DECAP|FILLER)}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  filler_placement [lsearch -all -inline $option(-fill) FILLER*]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Route the nets on changed cells again
  set touched [eco_touched_nets $snapshot]
  if {$option(-markers) ne "" && [eco_markers $option(-markers)] > 0} {
    set names [lmap net $touched {$net getName}]
    foreach net [eco_marker_nets $option(-markers)] {
      if {[$net getName] ni $names} {
        lappend touched $net
      }
    }
  }
  puts "eco: [llength $touched] nets to route, [eco_clear_wires $touched] of them had wires"
  global_route -end_incremental -congestion_report_file $option(-prefix)_congestion.rpt
  eco_route $option(-prefix) $option(-iterations) $option(-failed)
}
