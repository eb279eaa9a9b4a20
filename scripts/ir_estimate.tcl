# ------------------------------------------------------------------
# ir_estimate.tcl   Early static drop estimate at placement
# ------------------------------------------------------------------

# An estimate, not a sign-off figure. Sign-off solves the grid with the
# workload's power of the routed netlist, and adds the specification's 5
# and 7 mW to the Liberty power of each staging and retry macro. Here
# the standard cells take the timer's power at the typical corner with
# default activity and placement parasitics, and each macro takes the
# specification's figure plus its Liberty clock energy at one pair of
# pclk edges a cycle and its leakage, since the workload clocks every
# macro every cycle (10.5 and 9.8 mW). The feed points, the sheet
# resistances (the kit's per-micron resistance times each layer's
# minimum width, M8 and M9 taking M7's) and the solver are sign-off's.
#
# With release 1.0.1's grid it read 2.75% (VDD, at u_stage_ab/u_macro_3)
# and 2.91% (VSS, at u_stage_ba/u_macro_2) on that release's placement,
# where sign-off read 2.73% and 2.92% at the same macros on its final
# layout: a ratio of 1.00 on the worse rail, so its own limit is the
# specification's 3%. The form before it read 2.06% and 2.01% on the
# same placement, because it solved in the timer's session (see below)
# at the slow corner, which counted a staging macro at about 7 mW, and
# put each regional gate's whole clock branch in the gate. On a routed
# database the timer's default activity gives 253 mW of cells against
# the workload's 66 mW, so there the estimate only serves with IR_POWER;
# with release 1.0.1's sign-off powers on its final layout it gives
# 2.73% and 2.91%.
#
# IR_ODB      placed database (default build/vervet_flc/4_place.odb)
# IR_SOURCES  feed points (default signoff/vervet_flc.bumps.toml)
# IR_POWER    instance powers in sign-off's power/instances.tsv form; by
#             default the timer's, written to ir_estimate_power.tsv
# IR_GRID     1: rebuild the grid on the database first, from
#             IR_GRID_FILE (default flow/pdn_grid.tcl); default 0
# IR_LIMIT    percent of the supply (default 3.0)
#
# Prints one line per rail and ends with PASS or FAIL; a rail that cannot
# be analysed fails.

source flow/settings.tcl

set odb_file    [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "$build_dir/4_place.odb"}]
set source_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/vervet_flc.bumps.toml"}]
set power_file  [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
set rebuild     [expr {[info exists ::env(IR_GRID)] && $::env(IR_GRID) eq "1"}]
set limit_pct   [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 3.0}]
set supply_v    0.7
set macro_mw    [dict create fakeregfile_64x64 5.0 fakeram_256x128 7.0]

foreach path [concat $odb_file $source_file $power_file] {
  if {![file exists $path]} {
    puts "FAIL ir_estimate: $path not found"
    exit 1
  }
}
set_thread_count $num_threads
file mkdir $build_dir
suppress_message STA 1212

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

# Energy of one clock cycle of a macro from its own Liberty view: the
# rise and fall energy of every clock pin (pJ, the view's volts times
# picofarads), and its leakage (uW).
proc macro_cycle {lib_file} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set in_power 0
  set clock_pins {}
  set energy [dict create]
  set leakage_uw 0.0
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\s*\(\s*([^ )]+)\s*\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    } elseif {[regexp {^\s*clock\s*:\s*true} $line] && $pin ne ""} {
      lappend clock_pins $pin
    } elseif {[regexp {^\s*(rise|fall)_power} $line]} {
      set in_power 1
    } elseif {$in_power && [regexp {values\s*\(\s*"([^"]*)"} $line -> values]} {
      set in_power 0
      if {$pin ne ""} {
        set previous [expr {[dict exists $energy $pin] ? [dict get $energy $pin] : 0.0}]
        dict set energy $pin [expr {$previous + [tcl::mathfunc::max 0.0 {*}[split $values ,]]}]
      }
    } elseif {[regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set leakage_uw $value
    }
  }
  set energy_pj 0.0
  foreach pin $clock_pins {
    if {[dict exists $energy $pin]} {
      set energy_pj [expr {$energy_pj + [dict get $energy $pin]}]
    }
  }
  return [list $energy_pj $leakage_uw]
}

# The solver adds the timer's power of an instance to any power given for
# it, so with Liberty views loaded every cell would count twice. The
# timer therefore only writes the powers here, and the grid is solved in
# a session of its own without views, as sign-off solves it.
if {$power_file eq ""} {
  foreach lib [concat [kit_libs TT] $macro_libs] {
    read_liberty $lib
  }
  read_db $odb_file
  set ::flow_scan_free 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement

  # On a placed database a staging macro's two clock pins share the
  # gate's ideal clock net, on which the timer counted 3.3 mW for a
  # staging macro at full clock activity where the routed database gives
  # 5.4 mW. Each macro is therefore counted from its view directly.
  set period_s [sta::time_ui_sta [get_property [get_clocks pclk] period]]
  set macro_w [dict create]
  foreach master [dict keys $macro_mw] {
    set lib [lsearch -inline $macro_libs */$master.lib]
    lassign [macro_cycle $lib] energy_pj leakage_uw
    if {$energy_pj == 0.0} {
      puts "FAIL ir_estimate: no clock energy found in $lib"
      exit 1
    }
    dict set macro_w $master [expr {$energy_pj * 1e-12 / $period_s + $leakage_uw * 1e-6}]
  }

  # Before the tree is built a clock gate drives its whole branch on one
  # ideal net, and would carry the branch's switching power (0.39 mW for
  # u_gate_ab/u_icg on release 1.0.1's placement) in one cell. The tree
  # that replaces the net sits among the sinks, so that power is spread
  # evenly over the cells that the net drives.
  set scene [sta::cmd_scene]
  set extra [dict create]
  set kept [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set driver [get_cells -of_objects $pin]
    set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [sta::instance_power $driver $scene] internal switching leakage
    dict set kept [get_full_name $driver] [expr {$internal + $leakage}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
      dict set extra [get_full_name $sink] [expr {[dict exists $extra [get_full_name $sink]] ? \
        [dict get $extra [get_full_name $sink]] + $share : $share}]
    }
  }

  set power_file $build_dir/ir_estimate_power.tsv
  set handle [open $power_file w]
  puts $handle "instance\tcell\ttotal_w"
  set cell_total 0.0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_w $master]} {
      set watts [dict get $macro_w $master]
    } else {
      if {[dict exists $kept $name]} {
        set watts [dict get $kept $name]
      } else {
        set watts [lindex [sta::instance_power $inst $scene] 3]
      }
      if {[dict exists $extra $name]} {
        set watts [expr {$watts + [dict get $extra $name]}]
      }
      set cell_total [expr {$cell_total + $watts}]
    }
    puts $handle "$name\t$master\t$watts"
  }
  close $handle
  puts [format "cells %.1f mW (typical, default activity); Liberty part of each macro: %s" \
    [expr {$cell_total * 1000.0}] [join [lmap {m w} $macro_w {format "%s %.2f mW" $m [expr {$w * 1000.0}]}] ", "]]

  set ::env(IR_POWER) $power_file
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $num_threads \
    [info script] >@ stdout 2>@ stderr}]
  exit $status
}

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Grid variant
# ------------------------------------------------------------------

if {$rebuild} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source [expr {[info exists ::env(IR_GRID_FILE)] ? $::env(IR_GRID_FILE) : "flow/pdn_grid.tcl"}]
  pdngen
  global_connect
}

# ------------------------------------------------------------------
# Sheet resistances
# ------------------------------------------------------------------

set per_um [dict create]
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer ohms_per_um]} {
    dict set per_um $layer [expr {$ohms_per_um * 1000.0}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $handle
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set source_layer [expr {[dict exists $per_um $layer] ? $layer : "M7"}]
  set width [expr {[[$tech findLayer $source_layer] getWidth] / double($dbu)}]
  set sheet [expr {[dict get $per_um $source_layer] * $width}]
  [$tech findLayer $layer] setResistance $sheet
  puts [format "sheet resistance %s %.3f ohm/sq" $layer $sheet]
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

set handle [open $power_file]
set columns [split [gets $handle] "\t"]
set name_column  [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  puts "FAIL ir_estimate: $power_file has no instance and total_w columns"
  exit 1
}
set powers [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $handle

set cell_total  0.0
set macro_total 0.0
set missing     0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $powers $name]} {
    incr missing [expr {[llength [$inst getITerms]] > 2}]
    continue
  }
  set watts [dict get $powers $name]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] / 1000.0}]
    set macro_total [expr {$macro_total + $watts}]
  } else {
    set cell_total [expr {$cell_total + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$missing > 0} {
  puts "FAIL ir_estimate: $missing instances with signal pins have no power in $power_file"
  exit 1
}
puts [format "power from %s: cells %.1f mW, macros %.1f mW" $power_file \
  [expr {$cell_total * 1000.0}] [expr {$macro_total * 1000.0}]]

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# Each point becomes a 2 um long piece of the strap that it lies on, as
# the pin of its net; the net's other pins become plain wires, so that
# the solver feeds the net at the points only.
proc feed_rail {net_name points} {
  set net [$::block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set layer [$::tech findLayer M9]
  set fed 0
  foreach point $points {
    lassign $point x y
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        odb::dbBox_create $pin $layer $x_min [expr {max($y_min, $y - $::dbu)}] $x_max [expr {min($y_max, $y + $::dbu)}]
        incr fed
        break
      }
    }
  }
  $pin setPlacementStatus FIRM
  return $fed
}

set handle [open $source_file]
set text [read $handle]
close $handle
set verdict PASS
foreach name {VDD VSS} {
  set start [string first "sources.$name = \[" $text]
  set end   [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    puts "FAIL ir_estimate: no sources.$name in $source_file"
    exit 1
  }
  set body [string range $text $start $end]
  set points [lmap {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {list $x $y}]
  set fed [feed_rail $name $points]
  if {$fed == 0 || $fed != [llength $points]} {
    puts "FAIL ir_estimate: $name has [llength $points] feed points, $fed of them on its M9 straps"
    exit 1
  }
  set log_file $build_dir/ir_estimate_$name.csv
  if {[catch {analyze_power_grid -net $name -voltage_file $log_file} message]} {
    puts "FAIL ir_estimate: $name analysis stopped: $message"
    exit 1
  }
  # The worst drop is read from the voltages of the net's cell pins.
  set handle [open $log_file]
  gets $handle
  set worst 0.0
  set worst_at ""
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$name eq "VDD" ? $supply_v - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    puts "FAIL ir_estimate: $name has no pin voltages in $log_file"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply_v}]
  if {$pct > $limit_pct} {
    set verdict FAIL
  }
  puts [format "  %s worst drop %.1f mV (%.2f%%), %d feed points, at %s" $name [expr {$worst * 1000.0}] $pct $fed $worst_at]
}
puts "$verdict ir_estimate: worst rail against $limit_pct% (an estimate; sign-off judges the final layout)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
