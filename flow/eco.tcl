source [file dirname [info script]]/setup.tcl

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_flow_exceptions
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* SDFL* ICG* DHL* DLL*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The stages before routing repair on estimated wires. Extracted, long nets of
# many loads came out slower, so slew at the fast corner's limits and hold
# there are repaired again on the routed wires. The parasitics come from
# flow/extract.tcl.
foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_vt_balance.tcl
puts "eco: after the clock Vt balance"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STATE BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# SPLIT OF SLOW NETS
# repair_design judges new wires by estimate and left the far loads of long
# nets over the fast corner's slew limit. The far half of each such net's
# loads, by distance from the driver, moves to a new buffer at their centre.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slow_nets [dict create]
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set slow_nets [get_full_name $net] 1
}
puts "eco: [dict size $slow_nets] nets over the slew limit"
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco: $name has no driving cell and is left as it is"
    continue
  }
  set driver_x [lindex [[$driver getInst] getLocation] 0]
  set driver_y [lindex [[$driver getInst] getLocation] 1]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $driver_x) + abs([lindex $location 1] - $driver_y)}]
    lappend loads [list $distance [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $location]
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  set far_loads [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {[llength $far_loads] == 0} {
    puts "eco: $name has one load and is left as it is"
    continue
  }
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load $far_loads {
    lappend far_pins [lindex $load 1]
    incr sum_x [lindex $load 2 0]
    incr sum_y [lindex $load 2 1]
  }
  set centre_x [expr {double($sum_x) / [llength $far_pins] / $dbu}]
  set centre_y [expr {double($sum_y) / [llength $far_pins] / $dbu}]
  puts "eco: [llength $far_pins] of [llength $loads] loads of $name to a buffer at ($centre_x, $centre_y)"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins [get_pins $far_pins] \
    -location [list $centre_x $centre_y] -buffer_name eco_slew_buffer -net_name ${name}_far
  incr split
}
puts "eco: $split nets split"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# LEGALIZATION OF NEW AND RESIZED CELLS
# Every other cell is locked, so only those move.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed_insts] new or resized cells"
foreach inst $changed_insts {
  puts "eco:   [$inst getName] [[$inst getMaster] getName]"
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# A net is rerouted when its pins changed or one of its cells was placed again.
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

puts "eco: [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# NON-DEFAULT RULES
# The tree builder gives the clock's upper nets a double-spacing rule (31 nets).
# In the ECO's route after the Vt balance, the router took those nets up at
# their pins and could not meet the rule against the rails beside the pins:
# 102 markers that 60 iterations did not clear, 78 of them between a ruled
# clock net and VDD or VSS on M1 or M2. The rule is taken off before the ECO's route; the routed
# wires keep the spacing they have, and the default rule is the kit's.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco: non-default rule taken off $ruled nets"

# DETAILED ROUTE
# On a routed block the router can find a pin of a net to route with every
# access point covered by the kept wires of other nets, and it stops
# (DRT-1231, an SE pin whose scan enable net took a hold buffer). The wires of
# every signal net of the cells around such a pin (5 um each way, the row and
# the rows next to it) are then taken off and the route is run again. In the
# third round every signal wire but the clock's is taken off.
proc destroy_signal_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $flow_dir/7_eco.drc.rpt -output_maze $flow_dir/7_eco.maze.log \
      -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 10 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0 || $round == 3} {
    error "eco: detailed route failed: $message"
  }
  set nets {}
  if {$round < 2} {
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        if {[$other_box yMax] < [$box yMin] - $row_height || [$other_box yMin] > [$box yMax] + $row_height} continue
        foreach iterm [$other getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  } else {
    set nets [$block getNets]
  }
  puts "eco: round $round, [expr {[llength $pins] / 2}] pins without access, [destroy_signal_wires [lsort -unique $nets]] wires taken off"
}
proc marker_nets {report} {
  set markers 0
  set nets {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    close $handle
  }
  return [list $markers [dict keys $nets]]
}

# MARKERS
# With 17,000 registers the router kept 618 markers from its fourth to its
# 64th iteration, shorts and end-of-line spacing between kept wires spread over
# the die. Taking off the wires of every net at a marker and routing again
# cleared them in six iterations, so that is done up to three times.
lassign [marker_nets $flow_dir/7_eco.drc.rpt] markers nets
for {set round 0} {$markers > 0 && $round < 3} {incr round} {
  set taken 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "eco: $markers DRC markers, wires of $taken nets at them taken off"
  detailed_route -output_drc $flow_dir/7_eco.drc.rpt -output_maze $flow_dir/7_eco.maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 10 -verbose 1
  lassign [marker_nets $flow_dir/7_eco.drc.rpt] markers nets
}
puts "eco: $markers DRC markers"
design_is_routed -verbose

# NET NAMES
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their drivers"

# FILL
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL VIEWS
write_checkpoint 7_eco
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v
report_design_area

# CHECK ON THE NEW WIRES
# The database is written, so the extraction can drop the patches here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_m7.rules
write_spef $flow_dir/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/7_eco.spef
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
