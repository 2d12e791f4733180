source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The SDC of the views has no set_driving_cell, which
# write_timing_model would count into every arc, and holds scan_en low as in
# functional operation.
set out_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
read_db $flow_dir/$::env(FINAL_DB).odb
set ::clock_tree_built 1
set ::pims_scan_free 0
read_sdc $::env(VIEW_SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_m7.rules
write_spef $out_dir/pims_$corner.spef
read_spef $out_dir/pims_$corner.spef

# TIMING VIEW
write_timing_model -library_name pims_$corner -cell_name pims $out_dir/pims_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
