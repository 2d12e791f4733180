source [file dirname [info script]]/setup.tcl

# ROUTED PATCH
# The spliced DEF carries the patched database's placement and every wire,
# the new ones included. An incremental read of it over the patched database
# leaves the routing out, so the database is read anew from the DEF.
read_platform_lefs
read_def $flow_dir/8_2_route.def
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco1: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco1: $unrouted nets without wires"
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/8_eco1.odb
write_def $flow_dir/8_eco1.def
write_verilog $flow_dir/8_eco1.v
report_design_area

# FILL CHECK
# Every site of every row must still be filled: the placer's filler finds no
# gap. The database is already written.
filler_placement -prefix ECO1_GAP_ {FILLERxp5_ASAP7_75t_R}
set gaps 0
foreach inst [$block getInsts] {
  if {[string match ECO1_GAP_* [$inst getName]]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "eco1: $gaps empty sites in the rows"
}
puts "eco1: no empty site in the rows"
