# hsr_eval clock tree, routing and finishing settings

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 10 um. The default of 50 um
# gave leaf nets of 50 x 50 um and 80 ps of skew inside one gated branch at
# global route.
set cluster_size 12
set cluster_diameter 10
set clock_wire_layer M5
set cts_corners {SS FF}
set setup_corner SS
set hold_corner FF
set hold_margin 12
set setup_margin 0

# Global routing
# M2 and M3 carry the cell pins and the rails' vias, so the router keeps more
# of their tracks free than on M4 and M5.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.25}
set congestion_iterations 100
# Long nets go to M4 and M5 first, since M2 and M3 have twice their resistance
set resistance_aware 1

# Detailed routing
set route_end_iteration 64

# Fill
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# Extraction
set extraction_rules $platform_dir/rcx_patterns.rules

# Stream out
set klayout_tech $platform_dir/KLayout/asap7.lyt
set layer_properties $platform_dir/KLayout/asap7.lyp
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Read the kit's timing views for several corners in one session
proc read_corner_views {corners flavours} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $flavours] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the functional constraints with the clock tree counted
# The scan enable is left free afterwards, so that repair sees the shift
# paths (scan output to scan input) and fixes their hold at the fast corner.
# The shift SDC holds the enable at 1, where OpenSTA passes no edge through an
# ICG, and the gated registers would go untimed.
proc read_tree_constraints {sdc log} {
  set ::clock_tree_built 1
  read_constraints $sdc $log
  unset_case_analysis [get_ports scan_en]
}

# Report slack at each corner, skew, latency and clock slew
proc write_clock_reports {stage directory} {
  set path $directory/${stage}_clock.txt
  close [open $path w]
  tee -append -file $path {report_clock_skew -setup -digits 1}
  tee -append -file $path {report_clock_skew -hold -digits 1}
  tee -append -file $path {report_clock_latency -digits 1}
  tee -append -file $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
