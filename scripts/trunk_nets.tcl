# ------------------------------------------------------------------
# trunk_nets.tcl   Span and rule of each pclk trunk net
# ------------------------------------------------------------------

# Writes one line per trunk net (the nets named clock_trunk* and
# clock_pad*) of TRUNK_ODB to TRUNK_CSV: the net, whether it still
# carries its non-default rule, its driver's cell, its sinks, and its
# span, the half perimeter of the box around its pins' centres, in um.
# scripts/trunk_nets.py adds the capacitance from the SPEF. Stops when
# the database has no trunk net, or a trunk net has no pin.
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set out [open $::env(TRUNK_CSV) w]
puts $out "net,rule,driver,sinks,span_um"
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clock_trunk* $name] && ![string match clock_pad* $name]} continue
  set xs {}
  set ys {}
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr sinks
    }
  }
  if {[llength $xs] < 2 || $driver eq ""} {
    error "trunk net $name has [llength $xs] pins and driver '$driver'"
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set rule [expr {[$net getNonDefaultRule] ne "NULL" ? [[$net getNonDefaultRule] getName] : "none"}]
  puts $out [format "%s,%s,%s,%d,%.2f" $name $rule $driver $sinks $span]
  incr count
}
close $out
if {$count == 0} {
  error "no trunk net in $::env(TRUNK_ODB)"
}
puts "trunk_nets: $count trunk nets written to $::env(TRUNK_CSV)"
