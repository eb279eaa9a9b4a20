# ------------------------------------------------------------------
# droute.tcl   Detailed routing of vervet_flc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/6_groute.odb
set_routing_rules

if {![grt::have_routes]} {
  utl::error FLW 3 "$build_dir/6_groute.odb holds no global routes"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The router stops by itself once no violation is left, and writes
# nothing before it ends, so the pass limit decides whether a run ends
# inside a working window with its database. Run r08's passes at ten
# threads took: pin access 9 min, the three full passes 134 min, the
# fourth 23 min and each later one 5 to 7 min. A limit of 10 (the log
# numbers passes from 0) allows as many passes as r08 ran, about 3.6 h
# at most, and leaves the window room for the ECO, fill, extraction and
# sign-off. Markers left at the limit are routed again by the ECO
# stage's incremental route and are listed by the DRC sign-off.
set drc_report $build_dir/7_droute_drc.rpt
set route_end_iter 10
set route_args [list \
  -output_drc $drc_report \
  -droute_end_iter $route_end_iter \
  -drc_report_iter_step 5 \
  -verbose 1]

detailed_route {*}$route_args
set drc_count [drt::detailed_route_num_drvs]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Antennas are repaired at the global route, so one more round here is
# enough; each round reruns the router's passes.
set antenna_count [check_antennas -report_file $build_dir/7_droute_antennas.txt]
set antenna_rounds 0
if {$antenna_count > 0} {
  repair_antennas -iterations 1
  # The diodes' nets are routed again on top of the kept wires; three
  # passes bound that round, as the ECO stage's route is bounded.
  detailed_route -output_drc $drc_report -droute_end_iter 3 -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
  set antenna_count [check_antennas -report_file $build_dir/7_droute_antennas.txt]
  incr antenna_rounds
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report_file $build_dir/7_droute_report.txt
set handle [open $report_file w]
puts $handle "Detailed routing of vervet_flc"
puts $handle ""
puts $handle [format "%-28s %d" "pass limit"         $route_end_iter]
puts $handle [format "%-28s %d" "DRC violations"     $drc_count]
puts $handle [format "%-28s %d" "antenna violations" $antenna_count]
puts $handle [format "%-28s %d" "antenna rounds"     $antenna_rounds]
close $handle

report_design_area
puts [read [open $report_file]]

# ------------------------------------------------------------------
# Gate and save
# ------------------------------------------------------------------

# Residual DRC markers do not stop the flow, because the ECO and the
# sign-off DRC judge them. An open net does.
if {![design_is_routed -verbose]} {
  write_db $build_dir/7_droute_open.odb
  utl::error FLW 4 "detailed route left open nets"
}

write_db $build_dir/7_droute.odb
