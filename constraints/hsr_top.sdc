# hsr_top constraints, modes func and shift

if {![info exists ::env(HSR_MODE)] || $::env(HSR_MODE) ni {func shift}} {
  error "hsr_top.sdc: set HSR_MODE to func or shift"
}
set mode $::env(HSR_MODE)

# Clocks
# clk and aclk come from one source and every aclk rising edge meets a clk rising edge,
# so both are declared with edges at 0 and OpenSTA times the paths between them as synchronous.
if {$mode eq "func"} {
  set clk_period 1000
  set aclk_period 2000
} else {
  set clk_period 10000
  set aclk_period 10000
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew window between the clocks at the engine's pins (Babahoyo-HSR integration
# notes, Clocks): aclk reaches its pin from 50 ps before to 100 ps after clk.
# Each path between the two clocks carries, on top of the uncertainty above,
# the end of the window that binds its check: the late end for setup from aclk
# to clk and for hold from clk to aclk, the early end for hold from aclk to clk
# and for setup from clk to aclk. An inter-clock uncertainty replaces the
# clocks' own on those paths only. A source latency with early and late values
# would time the same ends, but OpenSTA removes no pessimism between a port
# delay's reference pin and the capturing register, so every AXI4-Lite port
# path would lose the whole window as well.
set aclk_early 50
set aclk_late 100
set_clock_uncertainty -from aclk -to clk -setup [expr {30 + $aclk_late}]
set_clock_uncertainty -from aclk -to clk -hold [expr {8 + $aclk_early}]
set_clock_uncertainty -from clk -to aclk -setup [expr {30 + $aclk_early}]
set_clock_uncertainty -from clk -to aclk -hold [expr {8 + $aclk_late}]

# Mode
# scan_en selects the scan path of every flop and opens every clock gate, so each mode holds it constant.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view only, so its delays carry 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers, loads and the kit's slew limit, which the partition's view does not carry
# Every input is left undriven while the top's own timing views are written,
# since a driver there would be counted into every arc of the view.
if {![info exists ::hsr_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {tag_valid tag_last tag_data*}]
set_max_transition 320 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# Budgets: the interfaces' own in func, half the period elsewhere
set clk_half [expr {$clk_period / 2}]
set aclk_half [expr {$aclk_period / 2}]
if {$mode eq "func"} {
  set record_budget 450
  set tag_budget 550
  set axi_budget 800
} else {
  set record_budget $clk_half
  set tag_budget $clk_half
  set axi_budget $aclk_half
}

# The highest scan bit carries the chain of the aclk flops, which the top's
# scan step stitches alone above the clk chains
set scan_bits [llength [get_ports scan_in*]]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < $scan_bits - 1} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set aclk_scan_bit [expr {$scan_bits - 1}]

# Each port gets its delay once, -min 0 and -max the budget
foreach {command ports clock budget} [list \
  set_input_delay  [get_ports {rec_valid rec_data*}]                       $at_clk  $record_budget \
  set_output_delay [get_ports rec_ready]                                   $at_clk  $record_budget \
  set_input_delay  [get_ports tag_ready]                                   $at_clk  $tag_budget \
  set_output_delay [get_ports {tag_valid tag_last tag_data*}]              $at_clk  $tag_budget \
  set_input_delay  [get_ports -filter "direction == input" s_axi_*]       $at_aclk $axi_budget \
  set_output_delay [get_ports -filter "direction == output" s_axi_*]      $at_aclk $axi_budget \
  set_input_delay  [get_ports {rst_n scan_en}]                             $at_clk  $clk_half \
  set_input_delay  [get_ports $clk_scan_in]                                $at_clk  $clk_half \
  set_output_delay [get_ports $clk_scan_out]                               $at_clk  $clk_half \
  set_input_delay  [get_ports "scan_in\[$aclk_scan_bit\]"]                $at_aclk $aclk_half \
  set_output_delay [get_ports "scan_out\[$aclk_scan_bit\]"]               $at_aclk $aclk_half \
  set_input_delay  [get_ports aresetn]                                     $at_aclk $aclk_half] {
  $command {*}$clock -max $budget $ports
  $command {*}$clock -min 0 $ports
}

# Scan ports in func
# scan_en is held at 0 in func, so every scan flop selects its functional input
# and no value at scan_in reaches a register, and scan_out carries no data that
# the interface defines. Their setup is timed in shift, where the chains run.
# Hold stays timed in func, so that every scan endpoint keeps a check.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
