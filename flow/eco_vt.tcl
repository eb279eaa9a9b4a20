# ------------------------------------------------------------------
# eco_vt.tcl   Threshold-voltage swaps on the repaired routed database
# ------------------------------------------------------------------

# The last ECO stage. It moves cells on the paths that still miss setup
# to the super-low threshold voltage, one path at a time, on the
# extracted parasitics of the routed database. A cell and its twin in
# another flavour of this library have the same size and the same pin
# shapes (their LEF macros differ only in the implant layer of the
# obstruction), so a swap keeps every wire, and the extracted values of
# every net stay exact: the timing judged here is the timing that the
# final extraction reads. The repair rounds before it judge a resized
# cell's nets with the placement estimate and reroute them, which left
# run r14 at -10.1 ps where the repair had read +15.2 ps. The search
# takes every setup check that the timer reports, so the clock-gating
# checks on the gate enables are repaired as well; the repair rounds'
# endpoint list left them out.

source flow/settings.tcl

# Setup is repaired to this slack at the slow corner; a swap that leaves
# hold at the fast corner below the hold margin on any pin of its cell
# is taken back.
set setup_target_ps 3
set hold_margin_ps  5
# Paths taken up in one pass, and passes at most.
set paths_per_pass  40
set max_passes      20

set vt_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "8_eco_2"}]
set vt_stage [expr {[info exists ::env(VT_STAGE)] ? $::env(VT_STAGE) : "8_eco_vt"}]
set vt_phase [expr {[info exists ::env(VT_PHASE)] ? $::env(VT_PHASE) : "swap"}]
set vt_prefix $build_dir/$vt_stage
if {$vt_phase ni {swap report}} {
  utl::error FLW 705 "unknown VT_PHASE $vt_phase"
}

set_thread_count $num_threads
suppress_message STA 1212

# ------------------------------------------------------------------
# Views, constraints and parasitics
# ------------------------------------------------------------------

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

# The swaps run in one session and the report in another, on the written
# database: in the session that swapped flops, the timer's worst-slack
# figures read -1,611.6 ps on run r14's layout while its path reports
# and a new session read +4.0 ps.
read_db [expr {$vt_phase eq "swap" ? "$build_dir/$vt_input.odb" : "${vt_prefix}_swapped.odb"}]

# Extraction runs in a session of its own (see flow/eco.tcl). No
# estimate is loaded under the SPEF: no net changes in this stage, and a
# net without extracted values would stop it below.
set spef_file ${vt_prefix}_input.spef
if {$vt_phase eq "swap" && [catch {exec env EXTRACT_ODB=$build_dir/$vt_input.odb EXTRACT_SPEF=$spef_file NUM_THREADS=$num_threads \
    openroad -exit -no_splash -threads $num_threads flow/extract.tcl >& $spef_file.log} message]} {
  puts [exec tail -n 20 $spef_file.log]
  utl::error FLW 702 "extraction of $vt_input failed, see $spef_file.log"
}
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

# The constraints are read after the parasitics, because the port
# budgets take as reference the register nearest the mean clock arrival
# at the time they are read, as sign-off does on the extracted layout.
# The parasitics are then read again, so that the loads that the
# constraints set are timed on them.
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc constraints/func.sdc
# The same hold allowance for shift mode as in the repair rounds (see
# flow/eco.tcl): the stream inputs and the scan inputs on the pclk tree
# keep 25 ps more hold here.
set shift_hold_inputs [get_ports {a_rx_data[*] a_rx_valid a_rx_start a_tx_ready b_rx_data[*] b_rx_valid b_rx_start b_tx_ready}]
set scan_pclk_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_name $port] ne "scan_in\[15\]"} {
    lappend scan_pclk_inputs $port
  }
}
if {[llength $scan_pclk_inputs] != 15} {
  utl::error FLW 701 "expected 15 scan inputs on the pclk tree, found [llength $scan_pclk_inputs]"
}
set_input_delay {*}[at_mean_arrival pclk] -min -25 [concat $shift_hold_inputs $scan_pclk_inputs]

read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

proc timing_figures {} {
  list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# The super-low twin of a low or regular threshold-voltage cell, or "".
proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells that drive the data part of a path and have a twin, as pairs of
# the timer's instance and the database's. Clock cells are left alone,
# since a swap there moves the clock arrivals that the tree was
# balanced for.
proc path_candidates {path_end} {
  set cells {}
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst getName] in $names} {
      continue
    }
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [slvt_twin [[$db_inst getMaster] getName]] eq ""} {
      continue
    }
    lappend names [$db_inst getName]
    lappend cells [list $inst $db_inst]
  }
  return $cells
}

# The least hold slack over the pins of a cell, at either corner.
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_master {inst master} {
  replace_cell $inst [lindex [get_lib_cells [$master getName]] 0]
}

if {$vt_phase eq "swap"} {
  set before [timing_figures]
  set electrical_before [sta::max_slew_violation_count]
  set swaps [dict create]
  # Cells whose swap was taken back for hold are not tried again.
  set held_back [dict create]
  set passes 0

  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $paths_per_pass \
                     -endpoint_path_count 1 -slack_max $setup_target_ps]
    if {[llength $path_ends] == 0} {
      break
    }
    set passes $pass
    # The paths are read before any swap: a swap makes the timer's path
    # objects stale.
    set work {}
    foreach path_end $path_ends {
      lappend work [list [get_full_name [$path_end pin]] [path_candidates $path_end]]
    }
    set progress 0
    foreach item $work {
      lassign $item endpoint cells
      set changed {}
      foreach cell $cells {
        lassign $cell inst db_inst
        set old [$db_inst getMaster]
        set twin [slvt_twin [$old getName]]
        if {$twin ne "" && ![dict exists $held_back [$db_inst getName]]} {
          swap_master $inst $twin
          lappend changed [list $inst $db_inst $old]
        }
      }
      # A swapped cell's larger input pins can push its driver's net over
      # the slew limit, so a path's swaps that raise the count go back.
      if {[llength $changed] > 0 && [sta::max_slew_violation_count] > $electrical_before} {
        foreach swap $changed {
          lassign $swap inst db_inst old
          swap_master $inst $old
          dict set held_back [$db_inst getName] 1
        }
        set changed {}
      }
      # A cell whose swap leaves a pin below the hold margin goes back.
      foreach swap $changed {
        lassign $swap inst db_inst old
        if {[cell_hold_slack $inst] < $hold_margin_ps} {
          swap_master $inst $old
          dict set held_back [$db_inst getName] 1
        } else {
          dict set swaps [$db_inst getName] [list [$old getName] [[$db_inst getMaster] getName] $endpoint]
          set progress 1
        }
      }
    }
    if {!$progress} {
      break
    }
  }

  write_db ${vt_prefix}_swapped.odb
  set handle [open ${vt_prefix}_swaps.tcl w]
  puts $handle [list set before $before]
  puts $handle [list set electrical_before $electrical_before]
  puts $handle [list set passes $passes]
  puts $handle [list set swaps $swaps]
  puts $handle [list set held_back [dict size $held_back]]
  close $handle
  exit
}

# ------------------------------------------------------------------
# Report, in a session of its own
# ------------------------------------------------------------------

source ${vt_prefix}_swaps.tcl

set after [timing_figures]
set electrical_after [sta::max_slew_violation_count]
lassign $after setup_wns setup_tns hold_wns hold_tns

# A swap changes input pin capacitance slightly, so the checks that the
# repair rounds held are read again.
# This is the last stage that changes cells, and it times both corners,
# so it stops on any slew violation.
if {$electrical_after > 0} {
  utl::error FLW 703 "slew violations at the slow or fast corner: $electrical_before before the swaps, $electrical_after after"
}
if {$hold_wns < [lindex $before 2] && $hold_wns < $hold_margin_ps} {
  utl::error FLW 704 [format "threshold-voltage swaps lowered hold from %.1f to %.1f ps" [lindex $before 2] $hold_wns]
}
if {$setup_wns < [lindex $before 0]} {
  utl::error FLW 706 [format "threshold-voltage swaps lowered setup from %.1f to %.1f ps" [lindex $before 0] $setup_wns]
}

# ------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------

set handle [open ${vt_prefix}_report.txt w]
puts $handle "Threshold-voltage swaps on the routed database of vervet_flc, $vt_input to $vt_stage"
puts $handle ""
puts $handle [format "%-28s %12s %12s" "" before after]
foreach label {"setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"} old $before new $after {
  puts $handle [format "%-28s %12.1f %12.1f" $label $old $new]
}
puts $handle [format "%-28s %12d %12d" "slew violations (pins)" $electrical_before $electrical_after]
puts $handle ""
puts $handle [format "%-28s %d" "passes" $passes]
puts $handle [format "%-28s %d" "cells swapped" [dict size $swaps]]
puts $handle [format "%-28s %d" "swaps taken back for hold" $held_back]
puts $handle ""
puts $handle "cell                                      from                     to                       first endpoint"
dict for {name record} $swaps {
  lassign $record old new endpoint
  puts $handle [format "%-41s %-24s %-24s %s" $name $old $new $endpoint]
}
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${vt_prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 > ${vt_prefix}_hold.txt
puts [read [open ${vt_prefix}_report.txt]]

write_db ${vt_prefix}.odb
file delete ${vt_prefix}_swapped.odb
