# ------------------------------------------------------------------
# cts_repair.tcl   Timing repair after the clock tree, at both corners
# ------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, as
# sign-off judges them; the global route stage does the same on routed
# estimates, and the ECO stage trims what extraction shows.
set flow_corners {slow fast}
source flow/common.tcl

read_db $build_dir/5_cts_tree.odb
set_routing_rules
set_dont_use $dont_use_cells
set_cell_padding $detail_pad_sites
set_wire_rc -clock -layer M6
declare_clock_nets
read_constraints_after {estimate_parasitics -placement}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_worst_slack -max

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

global_connect
# The mirroring runs in a session of its own (flow/mirror.tcl), which
# writes 5_cts.odb from this database.
write_db $build_dir/5_cts_legal.odb
write_sdc $build_dir/5_cts.sdc
write_verilog $build_dir/5_cts.v
