# ------------------------------------------------------------------
# layout_png.tcl   Layout pictures of a database
# ------------------------------------------------------------------

# Run without a window and with QT_QPA_PLATFORM=offscreen. LAYOUT_ODB
# names the database and LAYOUT_PNG the picture. LAYOUT_WIDTH gives its
# width in pixels (400 unless set). LAYOUT_VIEW selects what is drawn:
#   cells     the standard cells and macros, without supply straps
#   trunk     the same, with the clock trunk's buffers and nets (the
#             cells and nets named clock_trunk* and clock_pad*) and the
#             clock gates highlighted
#   density   the placement density heat map over the cells
# Any other view name stops the script.
read_db $::env(LAYOUT_ODB)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 400}]
set view  [expr {[info exists ::env(LAYOUT_VIEW)]  ? $::env(LAYOUT_VIEW)  : "cells"}]
if {$view ni {cells trunk density}} {
  error "LAYOUT_VIEW must be cells, trunk or density, not '$view'"
}
if {![string is integer -strict $width] || $width < 100 || $width > 4000} {
  error "LAYOUT_WIDTH must be a whole number of pixels from 100 to 4000, not '$width'"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Without a window the area must be given. The supply straps would hide
# the cells, and the detailed view draws every standard cell.
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Detailed view} true}]

# Highlights and heat maps need the window's own session: the picture is
# drawn there (offscreen), and the script goes on when it is saved.
proc draw_picture {} {
  global view width area options
  if {$view ne "cells"} {
    # The trunk and the heat map are read against the macros alone: every
    # standard cell drawn hides them and triples the file.
    lappend options -display_option {{Instances/StdCells/*} false}
  }
  if {$view eq "trunk"} {
    draw_trunk
  }
  if {$view eq "density"} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
  }
  save_image -area $area -width $width {*}$options [file normalize $::env(LAYOUT_PNG)]
}

proc draw_trunk {} {
  global options
  # Signal routing would hide the trunk: only the highlighted nets show.
  lappend options -display_option {{Shape Types/Routing/*} false}
  set block [ord::get_db_block]
  set trunk_insts {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_trunk* $name] || [string match clock_pad* $name]} {
      lappend trunk_insts $name
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $name
    }
  }
  set trunk_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clock_trunk* $name] || [string match clock_pad* $name]} {
      lappend trunk_nets $name
    }
  }
  if {[llength $trunk_insts] == 0 || [llength $trunk_nets] == 0 || [llength $gates] == 0} {
    error "no trunk buffers, trunk nets or clock gates found in $::env(LAYOUT_ODB)"
  }
  foreach name $trunk_insts { gui::highlight_inst $name 4 }
  foreach name $trunk_nets  { gui::highlight_net  $name 4 }
  foreach name $gates       { gui::highlight_inst $name 2 }
  puts "layout_png: [llength $trunk_insts] trunk buffers, [llength $trunk_nets] trunk nets, [llength $gates] clock gates highlighted"
}

gui::show draw_picture false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "no picture was written to $::env(LAYOUT_PNG)"
}
