# ------------------------------------------------------------------
# common.tcl   Views, threads and parasitics for OpenROAD stages
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/constraints.tcl

set_thread_count $num_threads
file mkdir $build_dir

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# A stage that repairs hold sets flow_corners to {slow fast} before it
# sources this file: setup is then judged at the slow corner and hold at
# the fast one in the same session, as sign-off judges them. Corners
# cannot be added once a library is read, so they are fixed here.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [dict get $corner_libs $flow_corners] $macro_libs] {
    read_liberty $lib
  }
}

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

# Cells are kept apart by a few empty sites, so that the pins of
# neighbouring cells are reached without crowding M2 (see settings.tcl).
# The placer does not store padding in the database, so each stage that
# legalizes sets it again.
proc set_cell_padding {sites} {
  set_placement_padding -global -left $sites -right $sites
}

proc set_routing_rules {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_routing_layers -clock  $::min_clock_layer-$::max_signal_layer
}
