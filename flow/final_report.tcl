source [file dirname [info script]]/setup.tcl

# One corner a session, from extracted parasitics, in func mode as sign-off
# reads it: scan_en held low and no flow exceptions.
set corner $::env(CORNER)
set final $::env(FINAL_DB)
read_db $flow_dir/$final.odb
set ::clock_tree_built 1
set ::pims_scan_free 0
read_sdc $repo_dir/constraints/pims_func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_m7.rules
write_spef $flow_dir/${final}_$corner.spef
read_spef $flow_dir/${final}_$corner.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/${final}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/${final}_$corner.hold.rpt
puts "final $corner:"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
