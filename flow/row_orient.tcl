# ------------------------------------------------------------------
# row_orient.tcl   Standard cells in their rows' orientation
# ------------------------------------------------------------------

# Rows alternate between R0 and MX, so that neighbouring rows share their
# supply rail. A cell in an R0 row stands in R0 or MY (mirrored about the
# vertical axis, as the mirroring passes leave it), and one in an MX row
# in MX or R180. The incremental legalization of the global route stage
# places the repair's new cells without turning them to their row: on
# the first release 1.1 build it left 59 buffers in R0 on MX rows, their
# VDD pins on the VSS rail, and the final stage's grid check stopped on
# them.

# Single-height standard cells by row: returns a list of {instance row
# orientation} for each cell that is not in its row's orientation, and
# of {instance none} for each that stands on no row.
proc cells_off_row_orientation {} {
  set block [ord::get_db_block]
  set rows [dict create]
  set row_height 0
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
    set row_height [[$row getSite] getHeight]
  }
  if {[dict size $rows] == 0} {
    utl::error FLW 151 "the database has no rows"
  }
  set wrong {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getHeight] != $row_height} continue
    if {![$inst isPlaced]} continue
    set y [[$inst getBBox] yMin]
    if {![dict exists $rows $y]} {
      lappend wrong [list $inst none]
      continue
    }
    set row_orient [dict get $rows $y]
    set orient [$inst getOrient]
    if {!(($row_orient eq "R0" && $orient in {R0 MY}) || ($row_orient eq "MX" && $orient in {MX R180}))} {
      lappend wrong [list $inst $row_orient]
    }
  }
  return $wrong
}

# Turns each cell that stands on a row in the wrong orientation about
# the horizontal axis (R0 and MX, MY and R180 trade places), so that a
# mirrored cell stays mirrored, and keeps its box where it was.
proc orient_cells_to_rows {} {
  set turned 0
  set flip [dict create R0 MX MX R0 MY R180 R180 MY]
  foreach item [cells_off_row_orientation] {
    lassign $item inst row_orient
    if {$row_orient eq "none"} continue
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      utl::error FLW 152 "[$inst getName] stands in $orient, which no row allows"
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    incr turned
  }
  utl::report "Turned $turned cells to their row's orientation"
  return $turned
}

# Stops the stage when any single-height cell stands on no row or in the
# wrong orientation for its row, and names the first few.
proc check_row_orientation {where} {
  set wrong [cells_off_row_orientation]
  if {[llength $wrong] > 0} {
    set names {}
    foreach item [lrange $wrong 0 4] {
      lassign $item inst row_orient
      lappend names "[$inst getName] ([$inst getOrient] on a row of $row_orient)"
    }
    utl::error FLW 153 "$where: [llength $wrong] cells not in their row's orientation, first [join $names {, }]"
  }
  utl::report "$where: every standard cell stands in its row's orientation"
}
