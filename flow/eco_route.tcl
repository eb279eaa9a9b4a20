# ------------------------------------------------------------------
# eco_route.tcl   Detailed route of one ECO round
# ------------------------------------------------------------------

source flow/common.tcl

set eco_prefix $build_dir/$::env(ECO_STAGE)
set access_file ${eco_prefix}_access.txt

read_db ${eco_prefix}_repaired.odb
set_routing_rules
set block [ord::get_db_block]

if {![grt::have_routes]} {
  utl::error FLW 16 "${eco_prefix}_repaired.odb holds no global routes"
}

# ------------------------------------------------------------------
# Wires cut on a pin
# ------------------------------------------------------------------

# The router works in windows of 7 by 7 gcells and cuts a wire where it
# crosses a window edge. Release 1.0.1's routed databases kept six such
# cuts, each on a pin of its net, and every route starts on the same
# window edges. A window that holds the cut end but none of the pin's
# access points stops the route (DRT-1231): the detailed route cut the
# scan enable net of u_tx_b/fifo_data[23] at x 83.79 um, 5 nm inside the
# end of the pin's M2 bar and 9 nm east of its last access point, and the
# first route of both ECO rounds stopped there (run r17). Every net cut on
# one of its own pins at a gcell edge is therefore unrouted before the
# route, which then routes it from its guides like a changed net.
proc pin_boxes {iterm} {
  set inst   [$iterm getInst]
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0      { }
        MX      { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY      { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180    {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { utl::error FLW 19 "[$inst getName] has orientation [$inst getOrient]" }
      }
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $boxes
}

set gcell_grid [$block getGCellGrid]
set edges_x [dict create]
set edges_y [dict create]
foreach x [$gcell_grid getGridX] {
  dict set edges_x $x 1
}
foreach y [$gcell_grid getGridY] {
  dict set edges_y $y 1
}

# A cut end is a segment end without extension that lies on a gcell edge.
set cut_pins {}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set cuts {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    set point [$path cget -point]
    lassign [list [$point getX] [$point getY]] x0 y0
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      lassign [list [$point getX] [$point getY]] x1 y1
      if {![$shape isVia] && ($x0 != $x1 || $y0 != $y1)} {
        foreach {x y} [list $x0 $y0 $x1 $y1] {
          if {$y0 == $y1 && ($x == [$shape xMin] || $x == [$shape xMax]) && [dict exists $edges_x $x]
              || $x0 == $x1 && ($y == [$shape yMin] || $y == [$shape yMax]) && [dict exists $edges_y $y]} {
            lappend cuts [list [[$shape getTechLayer] getName] $x $y]
          }
        }
      }
      lassign [list $x1 $y1] x0 y0
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach pin_box [pin_boxes $iterm] {
      lassign $pin_box layer x0 y0 x1 y1
      foreach cut $cuts {
        lassign $cut cut_layer x y
        if {$cut_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend cut_pins [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $layer $x $y]
        }
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set cut_nets {}
foreach cut $cut_pins {
  lassign $cut net pin layer x y
  utl::report [format "Cut on a pin: net %s at %s, %s (%.3f, %.3f)" [$net getName] $pin $layer \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend cut_nets $net
}
set cut_nets [lsort -unique $cut_nets]

# ------------------------------------------------------------------
# Cells without pin access
# ------------------------------------------------------------------

# The router can also stop on a pin without an access point (DRT-1231)
# on a cell that the repair did not touch: run r13 stopped so on a flop's
# SI and on another's SE pin, both next to repair buffers. The stopped
# route leaves the database in memory without most of its wires, and a
# second route in the same session was a full one (31,023 markers after
# its first pass, 68 minutes). So the route starts again in a new
# session from the repaired database, with every net of the named cells
# unrouted, which cleared such a stop on another block. Each attempt
# adds the cells that its route stopped on.
set access_cells {}
set access_nets  {}
if {[file exists $access_file]} {
  set access_cells [split [string trim [read [open $access_file]]] "\n"]
  foreach name $access_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 17 "no cell $name for the pin-access retry"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend access_nets $net
      }
    }
  }
  set access_nets [lsort -unique $access_nets]
  puts "Unrouted for pin access: [llength $access_nets] nets of [join $access_cells {, }]"
}

set unrouted [lsort -unique [concat $cut_nets $access_nets]]
if {[llength $unrouted] > 0} {
  global_route -start_incremental
  foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The route is bounded like the detailed route: pin access of the whole
# design and a few passes over the changed nets and the markers. Markers
# left after the bound are listed by the DRC sign-off.
set route_end_iter 6
set route_output ""
if {[catch {tee -variable route_output [list detailed_route \
    -output_drc ${eco_prefix}_drc.rpt \
    -droute_end_iter $route_end_iter \
    -verbose 1]} message]} {
  set named {}
  foreach pattern {{No access point for (\S+)/[^/\s]+\.} {Pin (\S+)/[^/\s]+ does not have access point}} {
    foreach {match name} [regexp -all -inline $pattern "$route_output\n$message"] {
      lappend named $name
    }
  }
  set named [lsort -unique $named]
  if {[llength $named] == 0} {
    utl::error FLW 9 "detailed route of the ECO stopped: $message"
  }
  set new_cells [lsort -unique [concat $access_cells $named]]
  if {[llength $new_cells] == [llength $access_cells]} {
    utl::error FLW 11 "pins without an access point after their nets were unrouted: [join $named {, }]"
  }
  set handle [open $access_file w]
  puts $handle [join $new_cells "\n"]
  close $handle
  utl::error FLW 18 "pins without an access point on [join $named {, }]; the route starts again with their nets unrouted"
}
set markers [drt::detailed_route_num_drvs]

# ------------------------------------------------------------------
# Antennas and opens
# ------------------------------------------------------------------

set antenna_count [check_antennas -report_file ${eco_prefix}_antennas.txt]
if {$antenna_count > 0} {
  repair_antennas -iterations 1
  detailed_route -output_drc ${eco_prefix}_drc.rpt -droute_end_iter 3 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  set antenna_count [check_antennas -report_file ${eco_prefix}_antennas.txt]
}
if {![design_is_routed -verbose]} {
  utl::error FLW 5 "the ECO left open nets"
}

# ------------------------------------------------------------------
# Hand-over to the report
# ------------------------------------------------------------------

global_connect
write_db ${eco_prefix}_routed.odb
set handle [open ${eco_prefix}_route.tcl w]
puts $handle [list set markers_after $markers]
puts $handle [list set route_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]]
puts $handle [list set access_cells [expr {[llength $access_cells] ? [join $access_cells {, }] : "none"}]]
puts $handle [list set cut_count [llength $cut_nets]]
puts $handle [list set antenna_count $antenna_count]
close $handle
