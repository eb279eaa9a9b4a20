# ------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan targets
# ------------------------------------------------------------------

source flow/settings.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
if {![file exists $odb_file]} {
  puts "FAIL input: $odb_file not found"
  exit 1
}
read_db $odb_file

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

set passed 0
set failed 0
proc verdict {item problems {figure ""}} {
  if {[llength $problems] == 0} {
    puts [format "PASS %-20s %s" $item $figure]
    incr ::passed
  } else {
    puts [format "FAIL %-20s %s" $item $figure]
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
    if {[llength $problems] > 10} {
      puts "     ... [expr {[llength $problems] - 10}] more"
    }
    incr ::failed
  }
}

# ------------------------------------------------------------------
# Utilization and aspect
# ------------------------------------------------------------------

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$cell_area / $core_area}]

set problems {}
if {abs($core_utilization - 0.50) > 1e-6} {
  lappend problems "the flow holds the core to $core_utilization utilization, not 0.50"
}
if {$utilization < $core_utilization - 0.05 || $utilization > 0.70} {
  lappend problems [format "placed utilization %.3f outside %.2f to 0.70" $utilization [expr {$core_utilization - 0.05}]]
}
verdict utilization $problems [format "%.1f%% placed, %.0f%% planned" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
set problems {}
if {abs($core_aspect - 1.25) > 1e-6 || abs($aspect - 1.25) > 0.0125} {
  lappend problems [format "core height is %.4f times its width" $aspect]
}
verdict aspect $problems [format "%.2f x %.2f um, %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc box {inst} {
  set b [$inst getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

# Pins face west in R0 and MX; MX brings the clock pin south, which is
# planned for macros north of the core middle.
set problems {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set orient [$inst getOrient]
  set wanted [expr {($y0 + $y1) / 2.0 > $middle_y ? "MX" : "R0"}]
  if {$orient ne $wanted} {
    lappend problems "[$inst getName] is $orient, planned $wanted"
  }
}
verdict macro_orientation $problems "[llength $macros] macros"

set problems {}
set groups [dict create u_stage_ab 4 u_stage_ba 4 u_retry_a 2 u_retry_b 2]
dict for {group count} $groups {
  set members {}
  foreach inst $macros {
    if {[string match "${group}*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != $count} {
    lappend problems "$group has [llength $members] macros, planned $count"
    continue
  }
  foreach inst $members {
    lassign [box $inst] x0 y0 x1 y1
    set centre_y [expr {($y0 + $y1) / 2.0}]
    switch -glob $group {
      u_stage_* {
        if {abs(($x0 + $x1) / 2.0 - $middle_x) > $macro_channel + 2 * ($x1 - $x0)} {
          lappend problems "[$inst getName] is off the vertical midline"
        }
      }
      u_retry_a {
        if {$centre_y > $middle_y} {
          lappend problems "[$inst getName] is not in the south half"
        }
      }
      u_retry_b {
        if {$centre_y < $middle_y} {
          lappend problems "[$inst getName] is not in the north half"
        }
      }
    }
  }
}
set east_flush 0
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  if {[string match u_retry_* [$inst getName]] && $core_x1 - $x1 < 1.0} {
    incr east_flush
  }
}
if {$east_flush != 2} {
  lappend problems "$east_flush retry macros flush with the east edge, planned 2"
}
verdict macro_plan $problems

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Facing macros abut or leave a channel of at least macro_channel, and
# so do macros and core edges.
proc overlap {a0 a1 b0 b1} { expr {min($a1, $b1) - max($a0, $b0)} }
set problems {}
set channels {}
foreach a $macros {
  lassign [box $a] ax0 ay0 ax1 ay1
  foreach edge [list [expr {$ax0 - $core_x0}] [expr {$ay0 - $core_y0}] [expr {$core_x1 - $ax1}] [expr {$core_y1 - $ay1}]] {
    if {$edge > 1.0 && $edge < $macro_channel} {
      lappend problems [format "%s stands %.2f um from the core edge" [$a getName] $edge]
    }
  }
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    lassign [box $b] bx0 by0 bx1 by1
    if {[overlap $ay0 $ay1 $by0 $by1] > 0} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {$gap > 1.0 && $gap < $macro_channel} {
        lappend problems [format "%s and %s leave a %.2f um channel" [$a getName] [$b getName] $gap]
      }
      if {$gap >= $macro_channel && $gap < 2 * $macro_channel} {
        lappend channels [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      }
    }
  }
}

# Each pin channel has a soft blockage over its middle.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set b [$blockage getBBox]
    lappend soft [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  }
}
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set x [expr {($cx0 + $cx1) / 2.0}]
  set y [expr {($cy0 + $cy1) / 2.0}]
  set covered 0
  foreach b $soft {
    lassign $b bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems [format "channel at (%.1f, %.1f) has no soft blockage" $x $y]
  }
}
if {[llength $soft] == 0} {
  lappend problems "no soft blockage"
}

# No standard cell inside a macro's halo. Before legalization the cells
# may still overlap it, so a globally placed database is held to rows
# that stop at every halo instead.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "legal"}]
if {$stage eq "global"} {
  set halo_items [lmap row [$block getRows] {set row}]
} else {
  set halo_items $cells
}
foreach item $halo_items {
  if {$stage eq "global"} {
    set b [$item getBBox]
    lassign [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] x0 y0 x1 y1
  } else {
    lassign [box $item] x0 y0 x1 y1
  }
  foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    if {[overlap $x0 $x1 [expr {$mx0 - $macro_halo + 0.01}] [expr {$mx1 + $macro_halo - 0.01}]] > 0 &&
        [overlap $y0 $y1 [expr {$my0 - $macro_halo + 0.01}] [expr {$my1 + $macro_halo - 0.01}]] > 0} {
      lappend problems "[$item getName] lies in the halo of [$macro getName]"
    }
  }
}
verdict keepouts $problems "[llength $soft] soft blockages, [llength $channels] channels, [expr {$stage eq "global" ? "rows" : "cells"}] clear of halos"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_edge  [dict create]
set pin_y     [dict create]
set pin_layer [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    dict set pin_edge [$bterm getName] none
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
  set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
  set edge inside
  if {[$shape xMin] <= [$die xMin]} { set edge west }
  if {[$shape xMax] >= [$die xMax]} { set edge east }
  if {[$shape yMin] <= [$die yMin]} { set edge south }
  if {[$shape yMax] >= [$die yMax]} { set edge north }
  dict set pin_edge  [$bterm getName] $edge
  dict set pin_y     [$bterm getName] $y
  dict set pin_layer [$bterm getName] [[$shape getTechLayer] getName]
}

set problems {}
set stream_low  [dict create a 1e9 b 1e9]
set stream_high [dict create a -1e9 b -1e9]
dict for {name edge} $pin_edge {
  if {[regexp {^([ab])_(rx|tx)_} $name -> port]} {
    set y [dict get $pin_y $name]
    if {$edge ne "west"} {
      lappend problems "$name is on the $edge edge, planned west"
    } elseif {($port eq "a") != ($y < $middle_y)} {
      lappend problems "$name lies in the wrong half for port [string toupper $port]"
    }
    if {[dict get $pin_layer $name] ni $stream_pin_layers} {
      lappend problems "$name is on [dict get $pin_layer $name]"
    }
    dict set stream_low  $port [expr {min([dict get $stream_low $port], $y)}]
    dict set stream_high $port [expr {max([dict get $stream_high $port], $y)}]
  } elseif {[regexp {^(reg_|scan_|cfg_)} $name]} {
    if {$edge ne "north"} {
      lappend problems "$name is on the $edge edge, planned north"
    }
  } elseif {$name ni {pclk pclk_rst_n}} {
    lappend problems "$name has no planned edge"
  }
}

# Lanes run south to north; each bit's receive and transmit pins sit
# side by side.
foreach port {a b} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set low 1e9
    set high -1e9
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      set rx "${port}_rx_data\[$bit\]"
      set tx "${port}_tx_data\[$bit\]"
      if {![dict exists $pin_y $rx] || ![dict exists $pin_y $tx]} {
        lappend problems "$rx or $tx has no pin"
        continue
      }
      set low  [expr {min($low, [dict get $pin_y $rx], [dict get $pin_y $tx])}]
      set high [expr {max($high, [dict get $pin_y $rx], [dict get $pin_y $tx])}]
      if {abs([dict get $pin_y $rx] - [dict get $pin_y $tx]) > 1.0} {
        lappend problems "$rx and $tx are not side by side"
      }
    }
    if {$lane > 0 && $low < $previous_high} {
      lappend problems "port [string toupper $port] lane $lane overlaps lane [expr {$lane - 1}]"
    }
    set previous_high $high
  }
}
verdict pin_sides $problems "[dict size $pin_edge] ports"

set problems {}
foreach name {pclk pclk_rst_n} {
  if {![dict exists $pin_edge $name] || [dict get $pin_edge $name] ne "west"} {
    lappend problems "$name is not on the west edge"
  } elseif {[dict get $pin_y $name] > [dict get $stream_low a]} {
    lappend problems "$name is not at the south end of the west edge"
  }
}
foreach name {cfg_clk scan_clk} {
  if {![dict exists $pin_edge $name] || [dict get $pin_edge $name] ne "north"} {
    lappend problems "$name is not on the north edge"
  }
}
verdict clock_pins $problems

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > $top_level} {
  lappend problems "flow routes signals up to $max_signal_layer"
}
dict for {name layer} $pin_layer {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend problems "$name is on $layer"
  }
}
set wired 0
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $path_itr begin $wire
  set high ""
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        set high [$layer getName]
      }
    }
  }
  if {$high ne ""} {
    lappend problems "net [$net getName] has a wire on $high"
  }
}
verdict routing_layers $problems "signals $min_signal_layer to $max_signal_layer, $wired nets wired"

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Every flop but the reset synchronizers' is a scan flop.
set problems {}
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend problems "[$inst getName] is a plain $master"
  }
}
verdict scan_flops $problems "$scan scan flops"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
