# Extract a routed database's parasitics in a session of its own, since extraction changes the
# wires in memory and the database must be written from a session without it.
set_thread_count 8
source flow/libraries.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
