# ------------------------------------------------------------------
# clock_reach.tcl   Clock leaf reach check
# ------------------------------------------------------------------

# Farthest flop from the buffer or gate that clocks it, in um, with its
# pin name. A flop far from its leaf breaks the clock slew limit at the
# typical corner, so the tree and final stages stop beyond the limit.
set leaf_reach_limit_um 50.0

proc check_leaf_reach {stage} {
  lassign [leaf_reach_worst] reach pin
  utl::report [format "Clock leaf reach (%s): %.1f um at %s" $stage $reach $pin]
  if {$reach > $::leaf_reach_limit_um} {
    utl::error FLW 313 [format "%s: %s lies %.1f um from its clock driver, over %.0f um" $stage $pin $reach \
      $::leaf_reach_limit_um]
  }
}

proc leaf_reach_worst {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set worst [list 0.0 ""]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master] && ![string match ASYNC_DFF* $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set sink_box   [$inst getBBox]
    set distance [expr {double(abs([$driver_box xMin] + [$driver_box xMax] - [$sink_box xMin] - [$sink_box xMax])
                               + abs([$driver_box yMin] + [$driver_box yMax] - [$sink_box yMin] - [$sink_box yMax]))
                        / (2.0 * $dbu)}]
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance "[$inst getName]/CLK"]
    }
  }
  return $worst
}

# Flops that share a clock net with leaf buffers, as "net flop" pairs. A
# buffer counts when its output drives a net; the tree builder's dummy
# loads drive nothing. Run r21's tree hung five flops on first-level
# nets of the A-to-B gate copies, and one read 70 ps of clock slew at
# the typical corner against the limit of 60. The tree stage gives such
# flops a leaf buffer of their own (flow/cts.tcl), and the tree and
# final stages stop on any that remain.
proc mixed_leaf_flops {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set flops   {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
          && ([string match SDFH* $master] || [string match DFF* $master] || [string match ASYNC_DFF* $master])} {
        lappend flops [$inst getName]
      } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
        }
      }
    }
    if {$buffers > 0} {
      foreach flop $flops {
        lappend found [list [$net getName] $flop]
      }
    }
  }
  return $found
}

proc check_mixed_leaves {stage} {
  set found [mixed_leaf_flops]
  utl::report [format "Flops beside leaf buffers (%s): %d" $stage [llength $found]]
  foreach pair [lrange $found 0 9] {
    utl::report [format "  %s on %s" [lindex $pair 1] [lindex $pair 0]]
  }
  if {[llength $found] > 0} {
    utl::error FLW 314 [format "%s: %d flops share a clock net with leaf buffers, first %s on %s" $stage \
      [llength $found] [lindex $found 0 1] [lindex $found 0 0]]
  }
}
