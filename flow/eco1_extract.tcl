source flow/setup.tcl

# a session of its own, so that the routed database is never written after extraction
read_libraries
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF).tmp
file rename -force $::env(SPEF).tmp $::env(SPEF)
