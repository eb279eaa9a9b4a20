# ------------------------------------------------------------------
# mirror.tcl   Cell mirroring in a session of its own
# ------------------------------------------------------------------

# Reads $MIRROR_IN, mirrors cells about their vertical axis where that
# shortens their nets, checks the placement and writes $MIRROR_OUT.
#
# The rule is optimize_mirroring's: the cells at the edge of a net's box
# are taken in turn, longest net first, and a cell keeps its mirrored
# orientation unless the summed box length of its nets grows. The tool
# orders nets of equal length by their addresses in memory, so its result
# changed with the thread count that the session started with, with the
# length of one environment variable and with the folder of the clone
# (run r17: 40,336 to 40,341 cells from one database). Here nets of equal
# length keep their database order, so equal inputs give equal databases.

source flow/common.tcl
foreach name {MIRROR_IN MIRROR_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 150 "mirror.tcl needs $name"
  }
}

read_db $::env(MIRROR_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc design_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0} {
      incr total [net_length $net]
    }
  }
  return $total
}

# Summed length of the counted nets on the cell's pins.
proc cell_length {inst} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::lengths $net]} {
      incr total [dict get $::lengths $net]
    }
  }
  return $total
}

# ------------------------------------------------------------------
# Net boxes
# ------------------------------------------------------------------

# Nets of more than 100 pins (clock, reset and scan enable trees) are not
# counted, as in the tool.
set pin_limit 100
set lengths [dict create]
set order   {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $pin_limit} {
    continue
  }
  set length [net_length $net]
  dict set lengths $net $length
  lappend order [list $net $length]
}
set order [lsort -integer -decreasing -index 1 $order]

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

set candidates {}
set taken [dict create]
foreach entry $order {
  set net [lindex $entry 0]
  set box [$net getTermBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isCore] || [$inst isFixed] || [dict exists $taken $inst]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
      dict set taken $inst 1
      lappend candidates $inst
    }
  }
}

# ------------------------------------------------------------------
# Mirroring
# ------------------------------------------------------------------

set mirror_of  {R0 MY MY R0 MX R180 R180 MX}
set before_um  [expr {[design_length] / double($dbu)}]
set mirrored   0
foreach inst $candidates {
  set orient [$inst getOrient]
  if {![dict exists $mirror_of $orient]} {
    continue
  }
  set before [cell_length $inst]
  set saved {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $lengths $net]} {
      lappend saved $net [dict get $lengths $net]
    }
  }
  $inst setLocationOrient [dict get $mirror_of $orient]
  foreach {net length} $saved {
    dict set lengths $net [net_length $net]
  }
  if {[cell_length $inst] > $before} {
    $inst setLocationOrient $orient
    foreach {net length} $saved {
      dict set lengths $net $length
    }
  } else {
    incr mirrored
  }
}
set after_um [expr {[design_length] / double($dbu)}]
utl::report [format "Mirrored %d of %d candidate cells, net box length %.1f um before, %.1f um after (%.2f%%)" \
  $mirrored [llength $candidates] $before_um $after_um [expr {100 * ($after_um - $before_um) / $before_um}]]

check_placement -verbose
write_db $::env(MIRROR_OUT)
