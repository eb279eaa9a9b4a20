# ------------------------------------------------------------------
# finish.tcl   Fill, final views and reports of vervet_flc
# ------------------------------------------------------------------

source flow/common.tcl
source flow/row_orient.tcl
source flow/clock_reach.tcl

read_db $build_dir/8_eco_vt.odb
set_routing_rules

set block [ord::get_db_block]

# A cell in the wrong orientation for its row puts its VDD pin on the
# VSS rail; the stage stops on it before the fill.
check_row_orientation "final"
check_leaf_reach "final"
check_mixed_leaves "final"

# ------------------------------------------------------------------
# Filler and decap
# ------------------------------------------------------------------

# The filler placer matches each gap's threshold-voltage implant, so
# every flavour in use brings its own fillers.
set filler_cells {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Database, layout and netlist
# ------------------------------------------------------------------

write_db  $build_dir/9_final.odb
write_def $build_dir/9_final.def

# Taps, fillers and decaps have no signal pin and stay out of the
# netlist that simulation and equivalence read.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/9_final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder.
# With other paths the GDS loses its vias and KLayout only warns. The
# fakeram and fakeregfile macros have no layout, so their cells may
# stay empty.
set python  [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set klayout [expr {[info exists ::env(KLAYOUT_CMD)] ? $::env(KLAYOUT_CMD) : "klayout"}]
set util_dir $::env(FLOW_HOME)/util

exec $python $util_dir/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/9_final.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --reference-dir $build_dir

set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
}

set ::env(GDS_ALLOW_EMPTY) {fake.*}
set gds_log $build_dir/9_final_gds.log
if {[catch {exec {*}$klayout -zz \
    -rd design_name=$design_name \
    -rd in_def=$build_dir/9_final.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$build_dir/9_final.gds \
    -rd tech_file=$build_dir/9_final.lyt \
    -rd layer_map= \
    -r $util_dir/def2stream.py >& $gds_log} message]} {
  puts [exec tail -n 20 $gds_log]
  file delete $build_dir/9_final.gds
  utl::error FLW 6 "GDS streaming failed, see $gds_log"
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The kit's extraction rules hold one corner, which is taken for the
# slow timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $build_dir/9_final.spef
write_spef $build_dir/9_final.spef
if {![file exists $build_dir/9_final.spef]} {
  utl::error FLW 7 "extraction gave no parasitics, so the design has no detailed routes"
}

# The constraints are read after the parasitics, as sign-off reads them
# (see flow/constraints.tcl).
declare_clock_nets
read_constraints_after [list read_spef $build_dir/9_final.spef]
write_sdc $build_dir/9_final.sdc

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M8 and M9 carry no resistance in the kit's setup, so the grid check
# gets the extraction rules' values, as in the grid stage.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------

set counts [dict create macros 0 physical 0 SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {$name in $physical_only} {
    dict incr counts physical
  } else {
    dict incr counts [regsub {^.*_ASAP7_75t_} $name {}]
  }
}
set logic_cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/9_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/9_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_final_electrical.txt
report_cell_usage -file $build_dir/9_final_cells.json

# The clock-gating checks of the regional gates and every copy. Their
# enables start at the west-edge valids and meet a gate clock that
# arrives early (specification, clock plan). This session times the slow
# corner alone, as sign-off does. The ECO stage, with both corners in one
# session, read the enable of u_gate_ba/u_icg_clone2 on run r14's final
# database at -10.1 ps; this report read it at +29.9 ps on the same
# database after the threshold-voltage stage, whose three swaps on that
# path are worth about 14 ps in the ECO stage's own figures.
set gate_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend gate_enables $pin
    }
  }
}
if {[llength $gate_enables] == 0} {
  utl::error FLW 9 "no clock gate enable found"
}
set gating_handle [open $build_dir/9_final_gating.txt w]
puts $gating_handle [format "%-32s %12s" "gate enable" "slack (ps)"]
set gating_worst ""
foreach pin $gate_enables {
  set path_end [find_timing_paths -path_delay max -through $pin]
  if {[llength $path_end] != 1} {
    utl::error FLW 10 "no timed path through [get_full_name $pin]"
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $gating_handle [format "%-32s %12.1f" [get_full_name $pin] $slack]
  if {$gating_worst eq "" || $slack < [lindex $gating_worst 1]} {
    set gating_worst [list [get_full_name $pin] $slack]
  }
}
puts $gating_handle ""
close $gating_handle
report_checks -path_delay max -through [get_pins [lindex $gating_worst 0]] -fields {slew cap fanout} \
  >> $build_dir/9_final_gating.txt

set report_file $build_dir/9_final_report.txt
set handle [open $report_file w]
puts $handle "Final views of vervet_flc (slow corner, extracted)"
puts $handle ""
puts $handle [format "%-28s %.1f" "setup WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-28s %.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %.1f" "hold WNS (ps)"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-28s %.1f" "hold TNS (ps)"  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-28s %d" "slew violations"        [sta::max_slew_violation_count]]
puts $handle [format "%-28s %d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $handle [format "%-28s %d" "fanout violations"      [sta::max_fanout_violation_count]]
puts $handle [format "%-28s %.1f  (%d gates, worst %s)" "clock-gating WNS (ps)" [lindex $gating_worst 1] \
  [llength $gate_enables] [lindex $gating_worst 0]]
puts $handle ""
puts $handle [format "%-28s %d" "logic cells"   $logic_cells]
foreach tag {SL L R} label {SLVT LVT RVT} {
  puts $handle [format "%-28s %6d  %5.1f%%" "  $label" [dict get $counts $tag] \
    [expr {100.0 * [dict get $counts $tag] / max($logic_cells, 1)}]]
}
puts $handle [format "%-28s %d" "physical-only cells" [dict get $counts physical]]
puts $handle [format "%-28s %d" "macros"              [dict get $counts macros]]
close $handle
puts [read [open $report_file]]
