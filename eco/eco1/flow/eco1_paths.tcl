source [file dirname [info script]]/setup.tcl

# One corner a session, on the parasitics that final_report.tcl extracted, in
# func mode as sign-off reads it.
set corner $::env(CORNER)
read_db $flow_dir/8_eco1.odb
set ::clock_tree_built 1
set ::pims_scan_free 0
read_sdc $repo_dir/constraints/pims_func.sdc
read_spef $flow_dir/8_eco1_$corner.spef
set block [ord::get_db_block]

# NEW PATHS
# Every path that ends at a changed register or root gate, or passes a new cell
set endpoints [get_pins {peak_occupancy*_reg/D u_pc*.u_root_gate.u_icg/ENA}]
set new_cells [get_cells eco1_*]
puts "eco1 paths $corner: [llength $new_cells] new cells"
foreach delay {max min} {
  set path [find_timing_paths -path_delay $delay -to $endpoints]
  puts [format "eco1 paths $corner %s to the changed registers: slack %.1f ps at %s" $delay \
    [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
  set path [find_timing_paths -path_delay $delay -through [get_pins -of_objects $new_cells -filter "direction == output"]]
  puts [format "eco1 paths $corner %s through new cells: slack %.1f ps at %s" $delay \
    [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1

# SLEW AND LOAD
report_check_types -max_slew -max_capacitance -max_fanout -violators
