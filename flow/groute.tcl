# ------------------------------------------------------------------
# groute.tcl   Global routing and repair of vervet_flc
# ------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one.
set flow_corners {slow fast}
source flow/common.tcl
source flow/row_orient.tcl

# Run r10's extraction of the routed layout read 37 ps less setup slack,
# 17 ps less hold slack and 51 slew misses against this stage's 3, so
# the repairs here keep setup and slew in hand for the ECO stage, whose
# incremental route is the weak step. Hold keeps 10 ps: at 20 ps the
# first hold iteration of run r11 had 5,664 endpoints (mostly scan
# inputs) and had not ended after 30 minutes; the ECO stage repairs the
# rest of hold on the extracted layout.
set setup_margin_ps 35
set hold_margin_ps  10
set slew_margin_pct 20

read_db $build_dir/5_cts.odb
declare_clock_nets
set_routing_rules
set_dont_use $dont_use_cells
set_cell_padding $detail_pad_sites

# ------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------

# An adjustment is the share of each layer's tracks that the global
# router keeps back for the detailed router. M2 carries the followpin
# rails and nearly every pin access of the 7.5-track rows, and M3 is the
# first free vertical layer above the pins, so they keep the most. Run
# r06 settled with these values and its detailed route converged (27,105,
# 5,120 and 3,876 markers over the first three passes). Run r07 raised
# them (0.60, 0.50, 0.30 on M2 to M4) together with a spread placement,
# and its global route overflowed over the east staging column, where
# the macros block M1 to M4 and every crossing wire takes M5 to M7.
#
# M6 and M7 keep 0.12. With 0.15 a rebuild of run r14's layout from the
# same placement (one cell mirrored otherwise by the tree stage's
# legalization) dropped the trunk rule of two clock nets and still ended
# with 130 overflowing tracks, 93 of them on M7 and 22 on M6, which are
# 14% and 22% used; the router itself suggested 0.12 (GRT-0704). The
# detailed router needs little reserve on these layers, where the trunk
# and the long crossing wires run.
set layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.20
  M6 0.12
  M7 0.12
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The router stops with an error while any gcell overflows. The
# congested route is then kept for the viewer under another name, so
# that detailed routing never starts from it.
set congestion_report $build_dir/6_groute_congestion.rpt
file delete $congestion_report

# Where a clock net's double-width, double-spacing rule finds no room
# after the set iterations, the router routes that net without the rule
# and says so (GRT-0273). With the tool's 50 iterations a round, run r07
# spent over an hour before the first such net, and with 3 a trial on
# run r08's tree settled after four nets. The database drops the rule of
# those nets too, so that the detailed router follows the guides, and
# the report lists them.
set congestion_iterations 10
set ndr_dropped {}

proc route_or_stop {args} {
  set command [list global_route -congestion_iterations $::congestion_iterations \
    -congestion_report_file $::congestion_report {*}$args]
  set ::route_output ""
  set failed [catch {tee -variable ::route_output $command} message]
  foreach {line name} [regexp -all -inline {Disabled NDR[^\n]* for net: (\S+)} $::route_output] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    if {$name ni $::ndr_dropped} {
      lappend ::ndr_dropped $name
    }
  }
  if {$failed} {
    set markers 0
    if {[file exists $::congestion_report]} {
      set handle [open $::congestion_report]
      set markers [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    write_db $::build_dir/6_groute_congested.odb
    utl::error FLW 2 "global route failed, $markers congested gcells in $::congestion_report: $message"
  }
}

# Pin access is left to the detailed router, which computes it on the
# final placement; done here as well it cost about 10 minutes and went
# stale with the repairs below.
route_or_stop -verbose
read_constraints_after {estimate_parasitics -global_routing}

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

# As at placement, scan_mode is released from case analysis while the
# nets are repaired, because the resizer skips nets under a case.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin_pct
set_case_analysis 0 [get_ports scan_mode]

# Legalization here is incremental: it places the new and resized cells
# and leaves every legal cell as it stands. A full detailed_placement
# turns every movable cell back to its row's orientation, and on release
# 1.0.1 it undid all 40,337 cells that the tree stage had mirrored, 1.3%
# of the placement's wire length (run r17).
# The incremental legalization leaves new cells in R0 on MX rows too, so
# they are turned to their rows before the route (flow/row_orient.tcl).
global_route -start_incremental
detailed_placement -incremental
orient_cells_to_rows
route_or_stop -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# With both corners loaded, setup is judged at the slow corner and hold
# at the fast one, so the routed database starts without the fast-corner
# hold misses (-36 ps on run r05) that a slow-only repair leaves.
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

# Timing repair loads nets that were legal before. On run r08 it left 88
# pins over the slew limit, most on the scan enable tree, and a second
# electrical repair cleared all but one.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin_pct
set_case_analysis 0 [get_ports scan_mode]

global_route -start_incremental
detailed_placement -incremental
orient_cells_to_rows
route_or_stop -end_incremental
estimate_parasitics -global_routing
check_row_orientation "global route"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's LEF carries no antenna rules and the library no diode, so
# this finds nothing today. It stays to catch a rule deck that does.
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  repair_antennas -iterations 3
  check_placement -verbose
  set antenna_count [check_antennas]
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Cells named hold* are every hold buffer in the design, from the tree
# stage's repair and from this one. Run r08's tree stage made 3,792 of
# them (1.4% more area) while its RSZ-0032 line read 116, which is not a
# count of cells, so the count is taken from the database.
set block [ord::get_db_block]
set counts [dict create cells 0 macros 0 hold_buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {![string match TAPCELL* [$master getName]]} {
    dict incr counts cells
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold_buffers
    }
  }
}

set report_file $build_dir/6_groute_report.txt
set handle [open $report_file w]
puts $handle "Global routing of vervet_flc"
puts $handle ""
puts $handle [format "%-28s %.1f" "setup WNS (ps, slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-28s %.1f" "setup TNS (ps, slow)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %.1f" "hold WNS (ps, fast)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-28s %.1f" "hold TNS (ps, fast)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-28s %d" "overflow (gcells)"    0]
puts $handle [format "%-28s %d" "antenna violations"   $antenna_count]
puts $handle [format "%-28s %d" "clock nets without NDR" [llength $ndr_dropped]]
foreach name $ndr_dropped {
  puts $handle [format "  %s" $name]
}
puts $handle [format "%-28s %d" "placed cells"         [dict get $counts cells]]
puts $handle [format "%-28s %d" "hold buffers, all stages" [dict get $counts hold_buffers]]
puts $handle [format "%-28s %d" "macros"               [dict get $counts macros]]
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/6_groute_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/6_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_groute_electrical.txt
report_cell_usage
puts [read [open $report_file]]

# Use of M6 and M7 over the staging columns (6_groute_margin.txt).
source flow/groute_margin.tcl
report_groute_margin

# Repair buffers are added after the last supply connection, so their
# supply pins are tied here (sign-off's grid check found 64 open).
global_connect
write_db $build_dir/6_groute.odb
