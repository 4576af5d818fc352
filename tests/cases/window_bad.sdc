# Hand-off constraints whose skew window between clk and aclk was lost: the
# paths from aclk to clk carry no inter-clock uncertainty, and the hold from
# clk to aclk carries only the clocks' own 8 ps. Written by hand as the bad
# input of the hand-off read-back's window check (make handoff-bad).
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_clock_uncertainty -setup 30.0000 aclk
set_clock_uncertainty -hold 8.0000 aclk
set_clock_uncertainty -rise_from [get_clocks {clk}] -rise_to [get_clocks {aclk}]  -hold 8.0000
set_clock_uncertainty -rise_from [get_clocks {clk}] -rise_to [get_clocks {aclk}]  -setup 80.0000
set_clock_uncertainty -rise_from [get_clocks {clk}] -fall_to [get_clocks {aclk}]  -hold 8.0000
set_clock_uncertainty -rise_from [get_clocks {clk}] -fall_to [get_clocks {aclk}]  -setup 80.0000
set_clock_uncertainty -fall_from [get_clocks {clk}] -rise_to [get_clocks {aclk}]  -hold 8.0000
set_clock_uncertainty -fall_from [get_clocks {clk}] -rise_to [get_clocks {aclk}]  -setup 80.0000
set_clock_uncertainty -fall_from [get_clocks {clk}] -fall_to [get_clocks {aclk}]  -hold 8.0000
set_clock_uncertainty -fall_from [get_clocks {clk}] -fall_to [get_clocks {aclk}]  -setup 80.0000
