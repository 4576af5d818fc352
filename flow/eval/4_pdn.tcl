# Power grid of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out $::env(EVAL_OUT)
set_thread_count $thread_count

read_db $out/3_pins.odb

# Connect every cell's supply pins, taps and clock gates included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5
# The M5 straps run the full height and are the partition's supply pins, so
# the top joins them from M6 without a ring.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_pin_layer]
pdngen

# Check the grid and every supply pin
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/4_pdn.odb
puts "pdn: wrote $out/4_pdn.odb"
