# ------------------------------------------------------------------
# constraints.tcl   How OpenROAD stages read the constraints
# ------------------------------------------------------------------

proc read_constraints {} {
  # The flow times shift paths in functional mode, so scan_en stays free.
  set ::flow_scan_free 1
  read_sdc constraints/func.sdc
}

# The port budgets take as reference the register nearest the mean
# clock arrival at the time the constraints are read (at_mean_arrival),
# and sign-off reads the constraints after the extracted parasitics. A
# stage that times the budgets after the tree therefore loads its
# parasitics first: declare_clock_nets makes the clock nets known, so
# that an estimate gives them the clock wire values, and
# read_constraints_after runs LOAD, reads the constraints and runs LOAD
# again, so that the loads that the constraints set are timed on the
# parasitics. The constraints declare both clocks again in full.
proc declare_clock_nets {} {
  foreach port {pclk cfg_clk} {
    create_clock -name $port -period 1000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
}

proc read_constraints_after {load} {
  uplevel #0 $load
  set ::clock_tree_built 1
  read_constraints
  uplevel #0 $load
}
