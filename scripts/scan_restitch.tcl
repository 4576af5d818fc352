# Scan re-stitching after the clock tree
# Reads the procedures of the scan stitching script.

source [file join [file dirname [info script]] scan_stitch.tcl]

# Driver of a net: an instance pin or a block port
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Flop or port that feeds a scan input, through any buffers between them
proc scan_source {net pattern} {
  for {set hops 0} {$hops < 64} {incr hops} {
    lassign [scan_net_driver $net] kind term
    if {$kind eq "port"} {
      return [list port [$term getName]]
    }
    if {$kind ne "inst"} {
      return [list none {}]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $pattern $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return [list none {}]
    }
    dict set ::scan_path_buffers [$inst getName] 1
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}

# Pin nearest to the flops on the buffer path back from a scan output port
# The path ends at the first net that has other loads or a flop driver.
proc scan_out_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $load
    }
    lassign [scan_net_driver $net] kind term
    if {$kind ne "inst"} {
      return $load
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Re-stitch each chain after the clock tree, in the order of its leaf nets
# A chain keeps its flops and its ports. Its flops are grouped by the clock
# net at their clock pins, the groups follow each other in the order of their
# mean place in the placement order, and each group keeps that order inside.
# A shift from one flop to the next then crosses a leaf of the tree only
# between groups, where the skew of the tree would call for hold buffers.
# Buffers of the old scan paths left without loads are removed. Returns the
# number of shifts that cross a leaf, before and after, and of buffers removed.
proc scan_restitch_by_leaf {pattern in_port out_port report} {
  set block [ord::get_db_block]
  set chains [scan_port_width $in_port]

  # Each flop's predecessor, from its scan input, and the buffers between
  set next [dict create]
  set ::scan_path_buffers [dict create]
  foreach flop [scan_flops $pattern] {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName] has an open scan input"
    }
    lassign [scan_source $net $pattern] kind source
    switch $kind {
      flop { set key [$source getName] }
      port { set key $source }
      default { error "scan: the scan input of [$flop getName] comes from no flop or port" }
    }
    if {[dict exists $next $key]} {
      error "scan: $key feeds two scan inputs"
    }
    dict set next $key $flop
  }

  set crossed_before 0
  set crossed_after 0
  set channel [open $report w]
  puts $channel [format "%-6s %6s %8s %8s  %-40s %s" chain flops crossed reorder first last]
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Walk the chain from its scan input
    set key "$in_port\[$chain\]"
    set members {}
    while {[dict exists $next $key]} {
      set flop [dict get $next $key]
      lappend members $flop
      set key [$flop getName]
      if {[llength $members] > [dict size $next]} {
        error "scan: chain $chain loops"
      }
    }
    set length [llength $members]
    if {$length == 0} continue

    # The net into the first scan input, and the pin that carries the chain
    # to scan_out: the port itself, or the first buffer input back from it
    # that sits on a net of its own or one shared with other loads
    set start_net [[[lindex $members 0] findITerm SI] getNet]
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set out_load [scan_out_load $out_term]

    # Group by leaf net, in order of mean position
    set groups [dict create]
    set index 0
    foreach flop $members {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {leaf entries} $groups {
      set sum 0
      foreach entry $entries { incr sum [lindex $entry 0] }
      lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach entry [lindex $group 1] {
        lappend ordered [lindex $entry 1]
      }
    }

    # Count shifts that cross a leaf
    set before 0
    set after 0
    for {set i 1} {$i < $length} {incr i} {
      if {[[[[lindex $members $i] findITerm CLK] getNet] getName] ne [[[[lindex $members [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
        incr before
      }
      if {[[[[lindex $ordered $i] findITerm CLK] getNet] getName] ne [[[[lindex $ordered [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
        incr after
      }
    }
    incr crossed_before $before
    incr crossed_after $after

    # Stitch again
    set net $start_net
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $out_load disconnect
    $out_load connect $net
    puts $channel [format "%-6d %6d %8d %8d  %-40s %s" $chain $length $before $after \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
  close $channel

  # Remove the buffers of the old scan paths that drive nothing now
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $::scan_path_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan: leaf crossings $crossed_before before, $crossed_after after; $removed idle buffers removed"
  return [list $crossed_before $crossed_after $removed]
}
