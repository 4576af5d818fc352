# flat_bad_top constraints, modes func and shift

if {![info exists ::env(HSR_MODE)] || $::env(HSR_MODE) ni {func shift}} {
  error "constraints.sdc: set HSR_MODE to func or shift"
}
set mode $::env(HSR_MODE)

# Clock
if {$mode eq "func"} {
  set clk_period 250
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "func" ? 50 : $clk_period / 2}]
set_input_delay {*}$outside -max $budget [get_ports d]
set_input_delay {*}$outside -min 40 [get_ports d]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
