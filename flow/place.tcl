# ------------------------------------------------------------------
# place.tcl   Repair and detailed placement of vervet_flc
# ------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/4_gplace.odb
read_constraints
set_routing_rules
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

# The resizer leaves nets under case analysis alone, and scan_mode runs
# from the north edge to the root mux in the southwest corner. The
# case is lifted while the nets are repaired.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

# The egress header, CRC and FEC stage ends 140 ps short after global
# placement, mostly on the beat-select fanout into the CRC trees. Sizing
# and buffering there recover it before legalization.
repair_timing -setup -setup_margin 0
estimate_parasitics -placement

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

set_cell_padding $detail_pad_sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The mirroring runs in a session of its own (flow/mirror.tcl), which
# writes 4_place.odb from this database. It serves the placement report
# alone: the tree stage's first legalization puts every cell back in its
# row's orientation, and the tree stage mirrors again (run r17).
write_db $build_dir/4_place_legal.odb
write_sdc $build_dir/4_place.sdc
