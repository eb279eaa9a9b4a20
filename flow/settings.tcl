# ------------------------------------------------------------------
# settings.tcl   Flow settings for vervet_flc by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and run
# ------------------------------------------------------------------

set design_name   vervet_flc
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vervet_flc"}]
set num_threads   [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

# The first flavour gives the flops, clock cells, ties and taps.
set vt_flavours   {LVT RVT SLVT}
set vt_tags       {LVT L RVT R SLVT SL}
set primary_tag   L

proc kit_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

set macro_masters {fakeregfile_64x64 fakeram_256x128}
set macro_libs    {}
set macro_lefs    {}
foreach master $macro_masters {
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set slow_libs     [kit_libs SS]
set fast_libs     [kit_libs FF]
set corner_libs   [dict create slow $slow_libs fast $fast_libs]
set seq_lib_slow  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Small and fractional drives congest the rows; DFFHQx4 and the
# negative-edge flops have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL*
}

set tie_hi_cell   TIEHIx1_ASAP7_75t_$primary_tag
set tie_lo_cell   TIELOx1_ASAP7_75t_$primary_tag
set tap_cell      TAPCELL_ASAP7_75t_$primary_tag
set port_driver   BUFx2_ASAP7_75t_R
set site_name     asap7sc7p5t

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set clock_period_ps  1000
set abc_driver_cell  BUFx2_ASAP7_75t_$primary_tag
set abc_load_ff      3.898

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The core keeps release 1.0.1's outline, so that its pin map and macro
# positions hold while the RTL changes. The frozen RTL's netlist gave that
# size at 50% utilization with the height 1.25 times the width; the
# floorplan now checks the utilization on the fixed core instead of
# sizing the core for it.
set core_width            178.74
set core_height           223.56
set core_margin           1.08
set core_aspect           1.25
set core_utilization      0.50
set utilization_tolerance 0.01
set macro_channel         15.0
set macro_halo            2.0
set stream_pin_layers     {M4 M6}
set north_pin_layers      {M5 M7}
set min_signal_layer      M2
set max_signal_layer      M7
# Non-leaf clock nets (the trunk, the pads, the macro leaf buffers' feed
# and the upper levels of each tree) route on M6 and M7, where the trunk
# rule's double width and spacing fit between the M7 straps; the global
# router gives this range to every clock-type net that drives no
# register.
set min_clock_layer       M6

# Scan twins for the mapped flops; D, CLK and QN keep their pins.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The standard cells fill about 39% of the core that the macros leave
# free. Run r07 spread them at 0.55 with one empty site beside every
# cell: its first detailed-route pass still met 21,787 markers (27,105 at
# 0.62 in run r06), and its global route no longer settled east of the
# staging columns. Run r06's 0.62 without padding is the setting whose
# global route settled and whose detailed route converged, and it lies
# in the kit's own range.
set place_density     0.62
set timing_driven     1
set routability_driven 1

# Empty sites on each side of every cell, in global and detailed
# placement (none: see above).
set place_pad_sites   0
set detail_pad_sites  0
