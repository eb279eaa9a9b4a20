# ------------------------------------------------------------------
# gplace.tcl   Port buffers and global placement of vervet_flc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/3_pdn.odb
read_constraints
set_routing_rules
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports skips inputs under case analysis, so scan_mode gets its
# port buffer here.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name input_scan_mode

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set placement_args [list -density $place_density \
  -pad_left $place_pad_sites -pad_right $place_pad_sites]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {$routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# ------------------------------------------------------------------
# Port buffers beside their pins
# ------------------------------------------------------------------

# The placer leaves a port buffer anywhere on the line between its pin
# and the far cell, and in run r08 289 tx_data output buffers sat 20 to
# 150 um from their pins and drove that wire alone (337 ps of slew against
# 320). Each port buffer is moved beside its pin, so that repair buffers
# the wire behind it and detailed placement legalizes it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved_port_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$|^input_scan_mode$} [$inst getName]]} {
    continue
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin_box [lindex [$bpin getBoxes] 0]
      }
    }
  }
  if {$pin_box eq ""} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved_port_buffers
}
puts "Port buffers moved beside their pins: $moved_port_buffers"

# ------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------

# CI stops here, so the stage itself fails on an unconstrained endpoint
# or an open supply pin.
estimate_parasitics -placement
check_setup -verbose > $build_dir/4_gplace_check_setup.txt
set check_text [read [open $build_dir/4_gplace_check_setup.txt]]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $check_text -> count] && $count > 0} {
  utl::error FLW 5 "$count unconstrained endpoints, see $build_dir/4_gplace_check_setup.txt"
}

# The grid check needs legal rows, so at this point each supply pin is
# only required to be on a net.
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  utl::error FLW 6 "[llength $open_supplies] supply pins on no net: [lrange $open_supplies 0 9]"
}

write_db $build_dir/4_gplace.odb
