# ------------------------------------------------------------------
# extract.tcl   Parasitic extraction in a session of its own
# ------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $num_threads
read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  utl::error FLW 601 "extraction of $::env(EXTRACT_ODB) wrote no SPEF"
}
