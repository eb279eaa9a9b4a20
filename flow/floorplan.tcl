# ------------------------------------------------------------------
# floorplan.tcl   Core, macros, taps and pins of vervet_flc
# ------------------------------------------------------------------

source flow/common.tcl

read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source flow/scan_swap.tcl

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    utl::error FLW 131 "core size $size um is not a whole number of $step um steps"
  }
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_rules

# ------------------------------------------------------------------
# Macros, taps and pins
# ------------------------------------------------------------------

source flow/macro_place.tcl

tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pin_place.tcl
source flow/root_place.tcl

# ------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------

repair_tie_fanout -separation 5 [get_lib_pins */$tie_lo_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_hi_cell/H]

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Standard cells (scan flops, taps and ties included) and macros over the
# fixed core, as make utilization counts them.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  utl::error FLW 132 [format "utilization %.2f%% is more than %.0f point from %.0f%% on the fixed core" \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
}

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/2_floorplan.odb
