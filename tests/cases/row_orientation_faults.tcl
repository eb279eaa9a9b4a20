# ------------------------------------------------------------------
# row_orientation_faults.tcl   Planted orientation faults
# ------------------------------------------------------------------

# Loads a legalized database (ODB), turns one cell in an R0 row to MX and
# one in an MX row to R0, each kept on its site, and runs the flow's
# orientation check, which must count both and stop with FLW-0153. Then
# turns them back with the flow's own repair, which must count two, and
# checks again, which must pass.
source flow/settings.tcl
source flow/row_orient.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set planted [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
  set y [[$inst getBBox] yMin]
  if {![dict exists $rows $y]} continue
  set row_orient [dict get $rows $y]
  if {[dict exists $planted $row_orient]} continue
  set x [[$inst getBBox] xMin]
  $inst setOrient [expr {$row_orient eq "R0" ? "MX" : "R0"}]
  $inst setLocation $x $y
  dict set planted $row_orient [$inst getName]
  if {[dict size $planted] == 2} break
}
if {[dict size $planted] != 2} {
  error "could not plant a fault in both row orientations"
}
puts "planted: [dict get $planted R0] as MX on an R0 row, [dict get $planted MX] as R0 on an MX row"

set found [llength [cells_off_row_orientation]]
if {$found != 2} {
  error "the orientation check counts $found cells, not the two planted"
}
if {![catch {check_row_orientation "planted"} message]} {
  error "the orientation check passed a database with two cells turned the wrong way"
}
if {$message ne "FLW-0153"} {
  error "the orientation check stopped with $message, not FLW-0153"
}
puts "check stopped as it must, with $message on $found cells"

set turned [orient_cells_to_rows]
if {$turned != 2} {
  error "the repair turned $turned cells, not the two planted"
}
check_row_orientation "repaired"
puts "row-orientation-bad: both planted faults detected and repaired"
