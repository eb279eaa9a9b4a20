# ------------------------------------------------------------------
# eco.tcl   Post-route timing repair of vervet_flc
# ------------------------------------------------------------------

source flow/settings.tcl

set hold_margin_ps  5

set_thread_count $num_threads
suppress_message STA 1212

# ------------------------------------------------------------------
# Views at both corners
# ------------------------------------------------------------------

# Sign-off misses hold at the fast corner and setup at the slow one, so
# this stage repairs both together. The earlier stages time the slow
# corner alone through common.tcl, and corners cannot be added once
# libraries are read, so the views and helpers are loaded here.
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

proc read_constraints {} {
  set ::flow_scan_free 1
  read_sdc constraints/func.sdc
}

proc set_routing_rules {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_routing_layers -clock  $::min_clock_layer-$::max_signal_layer
}

read_db $build_dir/7_droute.odb
set ::clock_tree_built 1
read_constraints
set_routing_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

set rcx_rules $platform_dir/rcx_patterns.rules

proc load_parasitics {spef_file} {
  if {[file exists $::rcx_rules]} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef_file
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
  } else {
    puts "No extraction rules in the kit, so parasitics are estimated from the global routes."
    estimate_parasitics -global_routing
  }
}

proc timing_figures {} {
  list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

if {[file exists $rcx_rules]} {
  define_process_corner -ext_model_index 0 X
}
load_parasitics $build_dir/8_eco_before.spef
set before [timing_figures]
lassign $before setup_wns setup_tns hold_wns hold_tns

# ------------------------------------------------------------------
# Netlist snapshot
# ------------------------------------------------------------------

# A net whose pins, cells or cell positions differ after the repair
# loses its wires, so that detailed routing redoes exactly those nets.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set electrical_before [sta::max_slew_violation_count]
set repair_needed [expr {$setup_wns < 0 || $hold_wns < $hold_margin_ps || $electrical_before > 0}]
set changed_nets {}
set route_result "not needed"

if {$repair_needed} {
  set nets_before [net_signatures]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin_ps

  # Only new and resized cells are legalized. Every other cell is held
  # in place, because moving it would reopen its routed nets.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $detail_pad_sites -right $detail_pad_sites
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus [lindex [dict get $cells_before [$inst getName]] 1]
  }
  check_placement -verbose

  set nets_after [net_signatures]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed_nets $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt

  # ----------------------------------------------------------------
  # Detailed route of the changed nets
  # ----------------------------------------------------------------

  set route_args [list \
    -output_drc $build_dir/8_eco_drc.rpt \
    -verbose 1]

  # The router can stop on a pin without an access point (DRT-1231) on
  # nets that the repair never touched. All signal wires are then
  # removed and the nets routed again along the kept guides.
  if {[llength $changed_nets] > 0} {
    if {[catch {detailed_route {*}$route_args} message]} {
      puts "Detailed route of the changed nets stopped: $message"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
      set route_result "all nets rerouted"
    } else {
      set route_result "changed nets rerouted"
    }
  }

  set antenna_count [check_antennas -report_file $build_dir/8_eco_antennas.txt]
  set antenna_rounds 0
  if {$antenna_count > 0} {
    repair_antennas -iterations 1
    detailed_route {*}$route_args
    set antenna_count [check_antennas -report_file $build_dir/8_eco_antennas.txt]
    incr antenna_rounds
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 5 "the ECO left open nets"
  }

  load_parasitics $build_dir/8_eco_after.spef
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set after [timing_figures]
set electrical_after [sta::max_slew_violation_count]

set report_file $build_dir/8_eco_report.txt
set handle [open $report_file w]
puts $handle "Post-route repair of vervet_flc"
puts $handle ""
puts $handle [format "%-28s %12s %12s" "" before after]
foreach label {"setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"} old $before new $after {
  puts $handle [format "%-28s %12.1f %12.1f" $label $old $new]
}
puts $handle [format "%-28s %12d %12d" "slew violations (pins)" $electrical_before $electrical_after]
puts $handle ""
puts $handle [format "%-28s %s" "repair" [expr {$repair_needed ? "run" : "not needed"}]]
puts $handle [format "%-28s %d" "changed nets" [llength $changed_nets]]
puts $handle [format "%-28s %s" "routing" $route_result]
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/8_eco_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/8_eco_hold.txt
puts [read [open $report_file]]

# Repair buffers are added after the last supply connection, so their
# supply pins are tied here.
global_connect
write_db $build_dir/8_eco.odb
