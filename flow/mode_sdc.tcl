source [file dirname [info script]]/setup.tcl

# The constraints of one mode as timed on the final layout, with the
# reference pins of the port budgets resolved.
read_db $flow_dir/$::env(FINAL_DB).odb
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/pims_$::env(MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/pims_$::env(MODE).sdc
