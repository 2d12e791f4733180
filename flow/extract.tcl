source [file dirname [info script]]/setup.tcl

# Extraction rewrites the wires and drops the router's patches, so it runs in
# a session of its own that writes no database.
read_db $flow_dir/$::env(SOURCE_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_m7.rules
write_spef $::env(SPEF)
