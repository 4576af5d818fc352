# Scan replacement of hsr_eval

source [file join [file dirname [file dirname [file normalize [info script]]]] common procs.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts scan_stitch.tcl]
set out $::env(EVAL_OUT)
set_thread_count $thread_count

read_db $out/4_pdn.odb

# Swap the flops for scan flops
# The chains are stitched after global placement, in placement order.
set swapped [scan_replace $scan_twins scan_en]
puts "scan: swapped $swapped flops for their scan twins"

# Stop if any flop is left without a scan twin
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops or latches cannot be scanned"
}

# Connect the new cells' supply pins
global_connect
check_supply_pins

write_db $out/5_scan.odb
write_def $out/5_scan.def
puts "scan: wrote $out/5_scan.odb"
