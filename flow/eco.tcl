# ------------------------------------------------------------------
# eco.tcl   Post-route timing repair of vervet_flc
# ------------------------------------------------------------------

source flow/settings.tcl

set hold_margin_ps  5
set setup_margin_ps 15
set slew_margin_pct 10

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

source flow/constraints.tcl

proc set_routing_rules {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_routing_layers -clock  $::min_clock_layer-$::max_signal_layer
}

# The stage runs in rounds: the first repairs the detailed route, the
# second whatever the first one's route changed. A round has three
# sessions, so that a route that stops can start again from a written
# database (see flow/eco_route.tcl): this script in the phase repair,
# the route, and this script in the phase report. ECO_INPUT and
# ECO_STAGE name the database read and the stage written.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_droute"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set eco_phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair"}]
set eco_prefix $build_dir/$eco_stage
if {$eco_phase ni {repair report}} {
  utl::error FLW 15 "unknown ECO_PHASE $eco_phase"
}

# ECO_MODE=electrical repairs slew, capacitance and fanout alone, for
# the last round, whose input the timing rounds have closed.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "timing"}]
if {$eco_mode ni {timing electrical}} {
  utl::error FLW 16 "unknown ECO_MODE $eco_mode"
}

# The report reads the routed database, or the repaired one where no
# route was needed.
if {$eco_phase eq "repair"} {
  set eco_db $build_dir/$eco_input.odb
} elseif {[file exists ${eco_prefix}_routed.odb]} {
  set eco_db ${eco_prefix}_routed.odb
} else {
  set eco_db ${eco_prefix}_repaired.odb
}

read_db $eco_db
set_routing_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# Extraction drops the detailed router's patches from the database in
# memory, and run r10's final database lost every patch that way (corner
# spacing, end-of-line and via enclosure errors at sign-off). Each
# extraction therefore runs in a session of its own on a written
# database, and this session only reads the SPEF.
proc extract_layout {odb_file spef_file} {
  set env_vars [list EXTRACT_ODB=$odb_file EXTRACT_SPEF=$spef_file NUM_THREADS=$::num_threads]
  if {[catch {exec env {*}$env_vars openroad -exit -no_splash -threads $::num_threads flow/extract.tcl \
      >& $spef_file.log} message]} {
    puts [exec tail -n 20 $spef_file.log]
    utl::error FLW 13 "extraction of $odb_file failed, see $spef_file.log"
  }
}

proc read_parasitics {spef_file} {
  # Nets that the repair changes lose their extracted values. Without an
  # estimate the tool gave them wire load models (EST-0027), so that
  # repair buffers and their nets looked free: run r14's first round read
  # setup +0.3 ps after its repair and -63.7 ps after its route. The
  # placement estimate is loaded first and the SPEF over it, so that
  # only changed nets fall back to it. The global route estimate stopped
  # the second round on routes that no longer reached every pin (RSZ-0074).
  estimate_parasitics -placement
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
}

# The report reads the parasitics of the routed (or repaired) database,
# the repair those of its input. The constraints are read after them
# (see flow/constraints.tcl).
set spef_file [expr {$eco_phase eq "report" ? "${eco_prefix}_after.spef" : "${eco_prefix}_before.spef"}]
extract_layout $eco_db $spef_file
declare_clock_nets
read_constraints_after [list read_parasitics $spef_file]

# Shift mode times the scan inputs of chains 0 to 14 and the stream
# inputs against scan_clk, and reads less hold on them than functional
# mode does on the same paths: run r10's layout read -32.8 against -9.0
# ps from scan_in[1] at the slow corner, and run r13's -17.3 against
# -3.9 ps from b_rx_data[240] at the fast corner. This stage repairs in
# functional mode only, so it keeps 25 ps more hold on those inputs:
# their least delay here is -25 ps, in this stage alone.
set shift_hold_inputs [get_ports {a_rx_data[*] a_rx_valid a_rx_start a_tx_ready b_rx_data[*] b_rx_valid b_rx_start b_tx_ready}]
set scan_pclk_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_name $port] ne "scan_in\[15\]"} {
    lappend scan_pclk_inputs $port
  }
}
if {[llength $scan_pclk_inputs] != 15} {
  utl::error FLW 14 "expected 15 scan inputs on the pclk tree, found [llength $scan_pclk_inputs]"
}
set_input_delay {*}[at_mean_arrival pclk] -min -25 [concat $shift_hold_inputs $scan_pclk_inputs]

proc timing_figures {} {
  list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# ------------------------------------------------------------------
# Report of the round
# ------------------------------------------------------------------

if {$eco_phase eq "report"} {
  source ${eco_prefix}_repair.tcl
  set route_state "not needed"
  set markers_after $droute_markers
  set access_cells "none"
  set cut_count 0
  if {$route_needed} {
    source ${eco_prefix}_route.tcl
    set route_state [format "%d changed nets, %d markers, attempt %d" $changed_count $droute_markers $route_attempt]
  }
  set after [timing_figures]

  set handle [open ${eco_prefix}_report.txt w]
  puts $handle "Post-route repair of vervet_flc, $eco_input to $eco_stage"
  puts $handle ""
  puts $handle [format "%-28s %12s %12s" "" before after]
  foreach label {"setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"} old $before new $after {
    puts $handle [format "%-28s %12.1f %12.1f" $label $old $new]
  }
  puts $handle [format "%-28s %12d %12d" "slew violations (pins)" $electrical_before [sta::max_slew_violation_count]]
  puts $handle ""
  puts $handle [format "%-28s %s" "repair" $repair_state]
  puts $handle [format "%-28s %d" "changed nets" $changed_count]
  puts $handle [format "%-28s %s" "routing" $route_state]
  puts $handle [format "%-28s %d" "markers before route" $droute_markers]
  puts $handle [format "%-28s %d" "markers after route" $markers_after]
  puts $handle [format "%-28s %d" "unrouted, cut on a pin" $cut_count]
  puts $handle [format "%-28s %s" "unrouted for pin access" $access_cells]
  close $handle

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${eco_prefix}_setup.txt
  report_checks -path_delay min -group_path_count 5 > ${eco_prefix}_hold.txt
  puts [read [open ${eco_prefix}_report.txt]]
  write_db ${eco_prefix}.odb
  exit
}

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
# ECO_REPAIR=0 leaves the routed database as it is and only reports, so
# that a sign-off run can judge the detailed route itself.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$eco_mode eq "electrical"} {
  set repair_needed [expr {$eco_repair && $electrical_before > 0}]
} else {
  set repair_needed [expr {$eco_repair
                           && ($setup_wns < 0 || $hold_wns < $hold_margin_ps || $electrical_before > 0)}]
}
set changed_nets {}

# Markers that the detailed route or the round before left are taken up
# by the route of this round, with or without a repair.
set droute_report $build_dir/${eco_input}_report.txt
if {![file exists $droute_report]
    || ![regexp -line {^(?:DRC violations|markers after route)\s+(\d+)$} [read [open $droute_report]] -> droute_markers]} {
  utl::error FLW 8 "no marker count in $droute_report"
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# A cell that is new or has another master since the detailed route.
proc is_eco_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::cells_before $name]
                 || [lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]}]
}

# Legalizes the given cells with every other cell held in place, since
# moving another cell would reopen its routed nets.
proc legalize_cells {insts} {
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $insts && ![$inst isFixed]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::detail_pad_sites -right $::detail_pad_sites
  detailed_placement
  foreach pair $held {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
  }
  check_placement -verbose
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {$repair_needed} {
  set nets_before [net_signatures]

  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  # Removing a buffer would reopen a routed net, and the move crashed
  # the tool (signal 11 in estimateSlewsAfterBufferRemoval) in the
  # second round of run r13, so it is left out.
  # The margin covers the detours that a changed net can take around
  # the new cells, which the placement estimate does not see. The second
  # round's database keeps global routes that miss pins of the nets that
  # the first round changed, and buffering on them stopped run r14's
  # second round (RSZ-0074), so that round sizes and swaps pins only.
  if {$eco_mode eq "timing"} {
    set setup_moves [expr {$eco_input eq "7_droute" ? {} : {-skip_buffering -skip_gate_cloning}}]
    repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal {*}$setup_moves
    repair_timing -hold -hold_margin $hold_margin_ps

    # Upsized and swapped sinks load their drivers' nets, which the
    # repair then reads at the placement estimate: run r19's second round
    # left 18 pins of one 105-sink net at 326 ps of slew at the fast
    # corner (limit 320). The margin covers that estimate.
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $slew_margin_pct
    set_case_analysis 0 [get_ports scan_mode]
  }

  # Only new and resized cells are legalized.
  set eco_cells {}
  foreach inst [$block getInsts] {
    if {[is_eco_cell $inst]} {
      lappend eco_cells $inst
    }
  }
  legalize_cells $eco_cells

  set nets_after [net_signatures]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  destroy_wires $changed_nets
  global_route -end_incremental -congestion_report_file ${eco_prefix}_congestion.rpt
}

# ------------------------------------------------------------------
# Hand-over to the route and the report
# ------------------------------------------------------------------

# Repair buffers are added after the last supply connection, so their
# supply pins are tied here.
global_connect
write_db ${eco_prefix}_repaired.odb

set route_needed [expr {$eco_repair && ([llength $changed_nets] > 0 || $droute_markers > 0)}]
set handle [open ${eco_prefix}_repair.tcl w]
puts $handle [list set before $before]
puts $handle [list set electrical_before $electrical_before]
puts $handle [list set repair_state [expr {!$eco_repair ? "not run (ECO_REPAIR=0)" : $repair_needed ? "run" : "not needed"}]]
puts $handle [list set changed_count [llength $changed_nets]]
puts $handle [list set droute_markers $droute_markers]
puts $handle [list set route_needed $route_needed]
close $handle
