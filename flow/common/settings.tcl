# Kit and flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count 4

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Timing views by corner and threshold flavour (L is LVT, SL is SLVT)
proc liberty_files {corner flavours} {
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set corners {SS TT FF}
set synth_corner SS
set synth_flavours {L}
set repair_flavours {L SL}

# Cells barred from mapping and repair
# The platform bars the fractional drive strengths and the scan and clock-gate
# cells. Flops without a scan twin and every latch are barred as well, so each
# flop that synthesis maps can be swapped for an SDFH cell.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Scan twins of the flops that synthesis may use
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_flop_pattern {^SDFHx[0-9]+_ASAP7_75t_S?L$}
set clock_gate_pattern {^ICGx[0-9p]+(DC)?_ASAP7_75t_S?L$}

# Tie cells and buffers
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
set pin_layer M4
set supply_pin_layer M5
