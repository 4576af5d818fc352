# hsr_eval settings

# Outline
set core_utilization 0.62
set aspect_ratio 2.0
set core_margin_x 1.296
set core_margin_y 1.080

# Pins
set depth_macro_lef $platform_dir/lef/fakeregfile_64x64.lef
set depth_macro fakeregfile_64x64
set depth_macros 3
set pin_edge east

# Power grid
set rail_width 0.018
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 5.400

# Placement and repair
set place_density 0.70
set repair_fanout 24
set repair_utilization 75

# Scan, one chain for each bit of scan_in
set scan_chain_limit 350

# Timing views
# Setup arcs are measured at the top's slew limit on the partition's inputs
set view_setup_transition 150

# Modes
set func_sdc constraints/hsr_eval_func.sdc
set shift_sdc constraints/hsr_eval_shift.sdc

# Threads, pinned so that runs repeat exactly
# The partition is the long run of the build, and the top runs beside it at
# the common setting of four.
set thread_count 8
