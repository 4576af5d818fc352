# Global routing of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] backend.tcl]
set out $::env(EVAL_OUT)
set reports $out/reports
set_thread_count $thread_count

read_db $out/8_repair.odb
read_corner_views $cts_corners $repair_flavours
set_dont_use $dont_use_cells
read_tree_constraints $func_sdc $reports/9_grt_sdc.log
set_layers

# Route on M2 to M5 only, the partition's own layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "grt: global routing"
pin_access
set route_options [expr {$resistance_aware ? "-resistance_aware" : ""}]
global_route -congestion_iterations $congestion_iterations {*}$route_options \
  -congestion_report_file $reports/9_grt_congestion.rpt -verbose

# Give the driver of each net near the slew limit a stronger size
# Placement parasitics read long nets far too fast: run 27's port buffer
# input375 drove 117 um to a register at 338 ps routed, 340 ps at global
# route, and under the repair's 240 ps target on placement parasitics. Each
# driver with a pin over the threshold on global-route parasitics takes the
# smallest size of its own kind and flavour that brings the net under it.
# Returns the sized instances.
proc size_slow_drivers {threshold} {
  set sized {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $sized} continue
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(S?L|R)$} $master -> base drive fast flavour]} continue
    set ladder {}
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
      set other [get_name $candidate]
      if {[dict exists $ladder $other]} continue
      if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_$flavour\$" $other -> size]} continue
      if {$size <= $drive || [get_property $candidate dont_use]} continue
      dict set ladder $other $size
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set kept $master
    foreach other [lsort -command [list apply {{ladder a b} {
      expr {[dict get $ladder $a] - [dict get $ladder $b]}}} $ladder] [dict keys $ladder]] {
      replace_cell $cell [lindex [get_lib_cells */$other] 0]
      estimate_parasitics -global_routing
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      set kept $other
      if {$worst <= $threshold} break
    }
    puts [format "grt: %s from %s to %s for %s at %.1f ps" $name $master $kept [get_full_name $pin] $slew]
    lappend sized $name
  }
  return $sized
}

# Size up the drivers of slow nets and route their changes
# Only the sized cells move in legalization. Run 23's buffering here, with
# every cell free, moved other long nets over the limit.
estimate_parasitics -global_routing
global_route -start_incremental
# The threshold is seven eighths of the 320 ps limit
set sized [size_slow_drivers 280]
puts "grt: [llength $sized] drivers sized"
if {[llength $sized]} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[string map {\\ {}} [$inst getName]] in $sized} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -congestion_report_file $reports/9_grt_congestion_sized.rpt

# Fill the rows before detailed routing, so that the router sees the fill
# Filled before global routing, the decap cells' obstructions overflowed the
# router's edge capacity (GRT-0228).
puts "grt: filler placement"
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Report timing with global-route parasitics
# Timing is repaired after detailed routing, on extracted parasitics. Repair
# here, with incremental rerouting at 75% utilization, congested the routing
# and took longer than a detailed route.
estimate_parasitics -global_routing
write_timing_reports 9_grt $reports
write_clock_reports 9_grt $reports
report_logic_mix $reports/9_grt_cells.txt

write_db $out/9_grt.odb
puts "grt: wrote $out/9_grt.odb"
