# hsr_top settings

# Views of the macro and the partition
set macro_lef $platform_dir/lef/fakeregfile_64x64.lef
set macro_cell fakeregfile_64x64
set partition_cell hsr_eval
set eval_views $::env(EVAL_VIEWS)
set macro_lib $::env(MACRO_LIB)

# Routing: signals up to M7, the supply mesh on M8 and M9 above them
set max_routing_layer M7
set min_clock_routing_layer M4
set mesh_layers {M8 M9}
set pin_layer_horizontal M6
set pin_layer_vertical M7

# Floorplan limits
set channel_limit 10.0
set strip_minimum 15.0
set block_halo_x 1.0
# Two rows above and below each block, so that the rows between partitions
# 8.1 um apart span more than the 5.4 um period of the M8 mesh and a strap
# width, and each channel meets a strap of both nets
set block_halo_y 0.54

# Placement
set place_density 0.60

# Modes
set top_sdc constraints/hsr_top.sdc

# Read every layout view, the partition's and the macro's too
proc read_top_views {} {
  read_cell_views
  read_lef $::macro_lef
  read_lef $::eval_views/hsr_eval.lef
}

# Read the timing views of one corner, the macro's and the partition's too
proc read_top_timing {corner flavours} {
  set partition_lib $::eval_views/hsr_eval_[string tolower $corner].lib
  foreach path [list $::macro_lib $partition_lib] {
    if {![file readable $path]} { error "missing view $path" }
  }
  read_timing_views $corner $flavours
  read_liberty $::macro_lib
  read_liberty $partition_lib
}

# Layers, with the extraction rules' resistance on M8 and M9, which the platform leaves out
proc set_top_layers {} {
  set_layers
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Stop on a block that is loose, outside the die, off the grid or on another block
proc check_blocks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[$block getTech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "floorplan: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "floorplan: $name lies outside the die"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "floorplan: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        puts "floorplan: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $box]
  }
  if {$faults} {
    error "floorplan: $faults illegal blocks"
  }
  puts "floorplan: [llength $boxes] blocks fixed, inside the die, on grid and apart"
}

# Stop on a supply pin off its net or a grid that does not reach it
proc check_supplies {args} {
  check_supply_pins
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::out/reports/power_grid_$net.txt
  }
  puts "supply: VDD and VSS reach every block and cell"
}

# Timing views
# Setup arcs are measured at the slew limit that the top's constraints set on
# every pin, which its inputs must then hold.
set view_setup_transition 320

# Threads, pinned so that runs repeat exactly
set thread_count 8
