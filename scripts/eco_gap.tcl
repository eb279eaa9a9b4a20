# ------------------------------------------------------------------
# eco_gap.tcl   Setup of an ECO round's routed netlist in one view
# ------------------------------------------------------------------

# One session times the routed database of an ECO round (GAP_ODB) at the
# slow corner (the fast one loaded too, as in the stage) in one of three views of its parasitics, named by
# GAP_VIEW:
#
#   repair     the placement estimate, then GAP_REPAIR over it (written
#              by scripts/eco_gap.py): each net that the repair made or
#              changed at the estimate, every other net at the extraction
#              that the repair read, as the repair saw them when it
#              stopped (flow/eco.tcl, load_parasitics)
#   hybrid     GAP_MERGED (scripts/eco_gap.py): the nets that the round
#              made, changed or rerouted at their values in the round's
#              extraction, every other net at its values in the
#              extraction that the repair read
#   extracted  the extraction of the round's route (GAP_AFTER)
#
# The netlist and the placement are the same in each view, since the
# route moves no cell. GAP_END gets one line per endpoint with negative
# or small slack (under +60 ps, "endpoint slack_ps"); GAP_PATHS the worst paths with
# each stage's capacitance, and the worst path to each pin named in
# GAP_TO. Stops on a missing input or a GAP_TO pin that is not found.

source flow/settings.tcl
set_thread_count $num_threads
suppress_message STA 1212

foreach var {GAP_ODB GAP_VIEW GAP_END GAP_PATHS} {
  if {![info exists ::env($var)]} {
    error "eco_gap: $var is not set"
  }
}
set view $::env(GAP_VIEW)
set needs [dict create repair {GAP_REPAIR} hybrid {GAP_MERGED} extracted {GAP_AFTER}]
if {![dict exists $needs $view]} {
  error "eco_gap: unknown view $view"
}
foreach var [dict get $needs $view] {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    error "eco_gap: view $view needs $var"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Both corners, as the ECO stage loads them. The constraints place the
# stream ports' external delays at the mean clock arrival of the sinks
# (at_mean_arrival); with the slow corner alone loaded, run r19's
# first ECO round read its input paths 12.4 ps later than the stage's own
# report (u_tx_b/tx_data[209]: -25.5 against -13.1 ps), and with both
# corners the three views reproduce the repair's and the report's
# figures.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

switch $view {
  repair {
    estimate_parasitics -placement
    read_spef -corner slow $::env(GAP_REPAIR)
    read_spef -corner fast $::env(GAP_REPAIR)
  }
  hybrid {
    estimate_parasitics -placement
    read_spef -corner slow $::env(GAP_MERGED)
    read_spef -corner fast $::env(GAP_MERGED)
  }
  extracted {
    estimate_parasitics -placement
    read_spef -corner slow $::env(GAP_AFTER)
    read_spef -corner fast $::env(GAP_AFTER)
  }
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "eco_gap: view %s setup WNS %.1f ps TNS %.1f ps" $view $wns $tns]

# Every endpoint with slack under +60 ps, worst path to each.
set out [open $::env(GAP_END) w]
puts $out [format "# view %s WNS %.2f TNS %.2f" $view $wns $tns]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max 60 -sort_by_slack] {
  set pin [get_full_name [[$path_end path] pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $out [format "%s %.2f" $pin $slack]
  incr count
}
close $out
puts "eco_gap: $count endpoints under +60 ps"

# The worst paths of the view, then the worst path to each pin that
# GAP_TO names (the endpoints to compare across views).
set paths [open $::env(GAP_PATHS) w]
close $paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew fanout} -digits 2 >> $::env(GAP_PATHS)
if {[info exists ::env(GAP_TO)]} {
  foreach name $::env(GAP_TO) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_gap: GAP_TO pin $name not found"
    }
    report_checks -path_delay max -corner slow -to $pin -fields {cap slew fanout} -digits 2 >> $::env(GAP_PATHS)
  }
}
