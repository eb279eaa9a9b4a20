# ------------------------------------------------------------------
# cts.tcl   Scan chains, clock trunk, trees and repair
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_reach.tcl

read_db $build_dir/4_place.odb
read_constraints
set_routing_rules
set_dont_use $dont_use_cells
set_cell_padding $detail_pad_sites

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/scan_stitch.tcl
write_verilog $build_dir/4_scan.v

# ------------------------------------------------------------------
# Trunk and gate clones
# ------------------------------------------------------------------

source flow/clock_trunk.tcl
detailed_placement
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# ------------------------------------------------------------------
# Trees below the gates
# ------------------------------------------------------------------

set tree_nets {}
foreach entry $clones {
  lassign $entry clone net flops
  if {$flops > 0} {
    lappend tree_nets [$net getName]
  }
}

# cfg_clk has no trunk: its flops lie together beside the north pin.
set cfg_mux ""
foreach inst [$block getInsts] {
  if {[string match u_cfg_clk_mux* [$inst getName]]} {
    set cfg_mux $inst
  }
}
lappend tree_nets [[[$cfg_mux findITerm Y] getNet] getName]

clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -balance_levels

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# Flop clock pins below a clone, or its macro clock pins where it has
# no flops.
proc clock_sinks {net} {
  set flops {}
  set macros {}
  foreach candidate [tree_nets_below $net] {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master getType] eq "BLOCK"} {
        lappend macros $name
      } elseif {[string match SDFH* [$master getName]]} {
        lappend flops $name
      }
    }
  }
  return [expr {[llength $flops] > 0 ? $flops : $macros}]
}

proc arrival_span {net} {
  set low 1e18
  set high -1e18
  foreach name [clock_sinks $net] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Nets below a clone, with the flops and macros that each one clocks.
proc tree_nets_below {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc leaf_nets {net} {
  set leaves {}
  foreach candidate [tree_nets_below $net] {
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $candidate
        break
      }
    }
  }
  return $leaves
}

# ------------------------------------------------------------------
# Distant leaf sinks
# ------------------------------------------------------------------

# The tree builder can hang a few distant flops on a leaf: run r19 had
# two flops of u_rx_a 90 to 110 um from clknet_leaf_15_clk_free, whose
# clock slew read 73 ps at the typical corner against 60. Sinks beyond
# the reach get a buffer of their own, fed from the leaf buffer's input
# so that they stay on the same level.
set leaf_reach_um 40.0
set split_count   0

proc sink_distance {driver iterm} {
  lassign [pin_centre $driver] dx dy
  lassign [pin_centre $iterm] sx sy
  return [expr {double(abs($dx - $sx) + abs($dy - $sy)) / $::dbu}]
}

proc split_far_sinks {leaf} {
  set driver [$leaf getFirstOutput]
  set far {}
  foreach iterm [sink_pins $leaf] {
    if {[sink_distance $driver $iterm] > $::leaf_reach_um} {
      lappend far $iterm
    }
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  while {[llength $far] > 0} {
    set seed  [lindex $far 0]
    set group {}
    set rest  {}
    foreach iterm $far {
      if {[sink_distance $seed $iterm] <= $::leaf_reach_um} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest

    set name   "clock_split_[incr ::split_count]"
    set buffer [odb::dbInst_create $::block [[$driver getInst] getMaster] $name]
    set net    [new_net "${name}_out"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] gx gy
    place_at $buffer $gx $gy
    utl::report [format "Leaf %s: %d sinks beyond %.0f um moved to %s" [$leaf getName] [llength $group] \
      $::leaf_reach_um $name]
  }
}

# The tree builder can also hang a flop on a net that drives leaf
# buffers. Run r21 had five, and one shared clknet_1_0__leaf_clk_ab_clone3
# with nine leaf buffers and, once the macros were hung on, three macro
# buffers; its clock slew read 70 ps at the typical corner. Such flops
# get a leaf buffer of their own on that net, which also puts them one
# level lower, like the other flops. The builder's dummy loads
# (clkload*) drive nothing and do not count as leaf buffers.
set mixed_count 0

proc move_flops_below {net} {
  set flops {}
  set leaf_master ""
  foreach iterm [sink_pins $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match BUF* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"
              && $leaf_master eq ""} {
      set leaf_master $master
    }
  }
  if {$leaf_master eq "" || [llength $flops] == 0} {
    return
  }
  set name   "clock_split_[incr ::split_count]"
  set buffer [odb::dbInst_create $::block $leaf_master $name]
  set below  [new_net "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $below
  }
  lassign [centroid $flops] gx gy
  place_at $buffer $gx $gy
  incr ::mixed_count
  utl::report [format "Net %s: %d flops beside leaf buffers moved to %s" [$net getName] [llength $flops] $name]
}

foreach root_name $tree_nets {
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    move_flops_below $leaf
  }
}
foreach root_name $tree_nets {
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    split_far_sinks $leaf
  }
}
utl::report "Flops moved off buffer nets: $mixed_count"
utl::report "Leaf splits: $split_count"

detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Each macro gets a buffer of its own beside its clock pins. Its feed is
# the net on the way down to the nearest leaf whose arrival, plus the
# buffer, lands 15 ps before the flops of that clone, so that no leaf
# carries the macros' pin load and the macros stay on the early side.
# A macro's two clock pins and their stubs load the buffer with about
# 50 fF. On run r10's extracted layout a BUFx4 took 80 to 85 ps there
# (143 ps of slew), and the staging macros came 50 ps after their flops,
# at up to 381 ps. A BUFx16f, like the trunk's root buffer, takes 25 ps
# at that load.
set macro_buffer   [$db findMaster BUFx16f_ASAP7_75t_SL]
set macro_delay_ps 25.0
set macro_groups   {}
foreach held $held_macro_pins {
  lassign $held pin gate_name
  dict lappend macro_groups [list [[$pin getInst] getName] $gate_name] $pin
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

set macro_index 0
set macro_feeds {}
dict for {key pins} $macro_groups {
  lassign $key macro_name gate_name
  lassign [centroid $pins] px py
  set best ""
  set best_clone ""
  set best_distance 1e18
  foreach entry $clones {
    lassign $entry clone net flops
    if {[string first $gate_name [$clone getName]] != 0} {
      continue
    }
    foreach leaf [leaf_nets $net] {
      lassign [pin_centre [$leaf getFirstOutput]] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
        set best_clone $net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 311 "No leaf net for $macro_name"
  }

  lassign [arrival_span $best_clone] low high
  set aim [expr {($low + $high) / 2.0 - 15.0 - $macro_delay_ps}]
  set feed $best
  set feed_error 1e18
  set candidate $best
  while {1} {
    set error [expr {abs([net_arrival $candidate] - $aim)}]
    if {$error < $feed_error} {
      set feed_error $error
      set feed $candidate
    }
    if {$candidate eq $best_clone} {
      break
    }
    set input [[[$candidate getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set candidate [$input getNet]
  }
  dict set macro_feeds $macro_name [list $feed $pins]
}

# Buffers join only after every feed is chosen, so each choice sees the
# tree as built.
dict for {macro_name entry} $macro_feeds {
  lassign $entry feed pins
  lassign [centroid $pins] px py
  set buffer [odb::dbInst_create $block $macro_buffer "clock_macro_$macro_index"]
  set net    [new_net "clock_macro_${macro_index}_out"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  place_at $buffer [expr {$px - 3 * $dbu}] $py
  utl::report [format "Macro clock %-30s buffer clock_macro_%d fed from %s" $macro_name $macro_index [$feed getName]]
  incr macro_index
}

detailed_placement
estimate_parasitics -placement


# ------------------------------------------------------------------
# Branch padding
# ------------------------------------------------------------------

# Pads go between the trunk and a clone whose sinks arrive early, so that
# every branch centres on the latest one.
proc pad_branch {clone count} {
  set clock_input [expr {[$clone findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  set pin  [$clone findITerm $clock_input]
  set box  [$clone getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set trunk_net [$pin getNet]
    set name "clock_pad_[incr ::pad_count]"
    set pad [odb::dbInst_create $::block $::pad_buffer $name]
    set net [new_net "${name}_out"]
    $pin disconnect
    [$pad findITerm A] connect $trunk_net
    [$pad findITerm Y] connect $net
    $pin connect $net
    place_at $pad [expr {[$box xMin] - 2 * $::dbu}] [$box yMin]
    assign_ndr -ndr clock_trunk -net "${name}_out"
  }
}

proc clock_pin_arrival {clone} {
  set clock_input [expr {[$clone findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  return [get_property [get_pins "[$clone getName]/$clock_input"] arrival_max_rise]
}

# The target is the latest branch centre before padding. Each round adds
# the pads that the delay measured for a pad so far calls for.
set pad_count 0
set target    -1e18
set pads      {}
set step      {}
foreach entry $clones {
  lassign $entry clone net flops
  lassign [arrival_span $net] low high
  set target [expr {max($target, ($low + $high) / 2.0)}]
  dict set pads [$clone getName] 0
  dict set step [$clone getName] 23.0
}
utl::report [format "Padding target %.1f ps" $target]

for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach entry $clones {
    lassign $entry clone net flops
    lassign [arrival_span $net] low high
    set centre [expr {($low + $high) / 2.0}]
    set name   [$clone getName]
    if {$round > 1 && [dict get $last_added $name] > 0} {
      set gained [expr {$centre - [dict get $last_centre $name]}]
      dict set step $name [expr {max(8.0, $gained / [dict get $last_added $name])}]
    }
    set count [expr {int(floor(($target - $centre) / [dict get $step $name] + 0.4))}]
    set count [expr {max(0, $count)}]
    utl::report [format "Padding round %d: %-28s gate %6.1f ps, sinks %6.1f to %6.1f ps, %d pads" $round $name \
      [clock_pin_arrival $clone] $low $high $count]
    dict set last_centre $name $centre
    dict set last_added $name $count
    if {$count > 0} {
      pad_branch $clone $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach entry $clones {
  lassign $entry clone net flops
  lassign [arrival_span $net] low high
  utl::report [format "Branch %-28s gate %6.1f ps, sinks %6.1f to %6.1f ps" [$clone getName] \
    [clock_pin_arrival $clone] $low $high]
}

check_leaf_reach "tree"
check_mixed_leaves "tree"
write_db $build_dir/5_cts_tree.odb

# Timing repair at both corners follows in cts_repair.tcl, in a session
# of its own, because corners are fixed when the libraries are read and
# the padding above measures arrivals at the slow corner alone.
