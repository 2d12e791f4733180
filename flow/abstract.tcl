source [file dirname [info script]]/setup.tcl

set out_dir $::env(HANDOFF_DIR)
read_db $flow_dir/$::env(FINAL_DB).odb

# The M7 supply straps are the block's VDD and VSS pins. The chip's feed points
# on them go into a note beside the LEF.
write_abstract_lef -bloat_occupied_layers $out_dir/pims.lef
write_verilog $out_dir/pims.v

