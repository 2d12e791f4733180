source [file dirname [info script]]/setup.tcl

# The constraints of one mode as sign-off reads them on the final layout: the
# committed SDC with clock_tree_built set and no variable of the flow, so func
# keeps scan_en low. The reference pins of the port budgets are resolved.
read_db $flow_dir/$::env(FINAL_DB).odb
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/pims_$::env(MODE).sdc 0
write_sdc -no_timestamp $::env(HANDOFF_DIR)/pims_$::env(MODE).sdc
