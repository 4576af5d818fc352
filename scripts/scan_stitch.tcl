# Scan replacement and stitching

# Swap every flop for its scan twin, keeping its name and nets, with its scan
# enable on the enable port. Returns the number swapped.
proc scan_replace {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    error "scan: port $enable_port drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_(ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> base suffix]} continue
    if {![dict exists $twins $base]} continue
    set twin [$db findMaster "[dict get $twins $base]_$suffix"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin [dict get $twins $base]_$suffix"
    }

    # Record the connections, then rebuild the flop on the twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      set iterm [$flop findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan: $twin has no pin $pin"
      }
      $iterm connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Scan flops of the block
proc scan_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Net of an instance pin, made if the pin has none
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Number of bits of a port bus
proc scan_port_width {port} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$port\\\[*\\\]" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

# Order the placed flops row by row in alternate directions, cut them into
# one chain for each bit of the scan_in port, of equal length from south to
# north, and join each chain from its scan_in bit through SI and QN to its
# scan_out bit. The scan_out ports come tied low from synthesis: the ties are
# removed here. Every SDFH cell has only QN, so each flop inverts the shifted
# data.
proc scan_stitch {pattern limit in_port out_port report} {
  set block [ord::get_db_block]
  set chains [scan_port_width $in_port]
  if {$chains == 0 || $chains != [scan_port_width $out_port]} {
    error "scan: $in_port and $out_port give no matching chains"
  }
  set flops [scan_flops $pattern]
  set count [llength $flops]
  if {$count > $chains * $limit} {
    error "scan: $count flops do not fit $chains chains of $limit"
  }

  # Sort by row, alternating direction
  set keyed {}
  foreach flop $flops {
    if {![$flop isPlaced]} {
      error "scan: [$flop getName] is not placed"
    }
    lassign [$flop getLocation] x y
    set row [expr {$y / [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $flop $row $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  set channel [open $report w]
  puts $channel [format "%-6s %6s  %-40s %s" chain flops first last]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($count - $start) / ($chains - $chain)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Join scan_in to the first flop
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: chain $chain has no port $in_port\[$chain\] or $out_port\[$chain\]"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $net
    }

    # Join each flop's QN to the next flop's SI
    foreach entry $members {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [scan_pin_net $flop QN]
    }

    # Cut the tie of scan_out and drive it from the last flop
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: $out_port\[$chain\] is driven by [$tie getName], not a tie cell"
          }
          odb::dbInst_destroy $tie
        }
      }
      $out_term disconnect
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_term connect $net

    if {$length > 0} {
      set first [[lindex $members 0 0] getName]
      set last [[lindex $members end 0] getName]
    } else {
      set first -
      set last -
    }
    puts $channel [format "%-6d %6d  %-40s %s" $chain $length $first $last]
    puts "scan: chain $chain holds $length flops"
  }
  close $channel
  return $count
}
