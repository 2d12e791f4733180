source [file dirname [info script]]/setup.tcl
package require json

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set handle [open $flow_dir/cones.json]
set cones [json::json2dict [read $handle]]
close $handle

# STATE BEFORE THE PATCH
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

# The database escapes the brackets of bus-bit names.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# BOUNDARY OF THE CONES
# Register outputs and ports keep their names through the flow, so each cone
# input is found on the routed database by the name of its driver.
set boundary_nets [dict create]
dict for {name source} [dict get $cones boundary] {
  if {[dict exists $source instance]} {
    set inst [$block findInst [odb_name [dict get $source instance]]]
    if {$inst eq "NULL"} {
      error "eco1: no register [dict get $source instance] in the database"
    }
    set net [[$inst findITerm [dict get $source pin]] getNet]
  } elseif {[dict exists $source port]} {
    set net [[$block findBTerm [odb_name [dict get $source port]]] getNet]
  } else {
    set net [$block findNet [odb_name [dict get $source net]]]
  }
  if {$net eq "NULL"} {
    error "eco1: no net in the database for cone input $name ($source)"
  }
  dict set boundary_nets $name $net
}
puts "eco1: [dict size $boundary_nets] cone inputs found"

# NEW CELLS
proc eco_name {name} {
  return eco1_[string trim [string map {. _ [ _ ] _ / _} $name] _]
}

set new_insts {}
set new_nets [dict create]
dict for {name cell} [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco1: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  lappend new_insts $inst
  dict for {pin net_name} [dict get $cell connections] {
    if {[dict exists $boundary_nets $net_name]} {
      set net [dict get $boundary_nets $net_name]
    } elseif {[dict exists $new_nets $net_name]} {
      set net [dict get $new_nets $net_name]
    } else {
      set net [odb::dbNet_create $block [eco_name $net_name]_net]
      dict set new_nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco1: [llength $new_insts] cells and [dict size $new_nets] nets added"

# CHANGED REGISTERS
# Each D or enable pin moves from the frozen cone to the copied one.
set orphans {}
foreach sink [dict get $cones sinks] {
  set inst [$block findInst [odb_name [dict get $sink instance]]]
  if {$inst eq "NULL"} {
    error "eco1: no register [dict get $sink instance] in the database"
  }
  set iterm [$inst findITerm [dict get $sink pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets [dict get $sink net]]
  lappend orphans [$old_net getName]
  puts "eco1: [dict get $sink instance]/[dict get $sink pin] moved from [$old_net getName] to [[$iterm getNet] getName]"
}

# SWEEP
# A cell is dead when none of its outputs has a load. Its inputs are then
# looked at in turn, so the whole frozen cone that fed only the changed
# registers goes, and nothing that feeds anything else.
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set swept {}
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [has_load $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco1: [$net getName] has neither a load nor a driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    puts "eco1: [$net getName] of [$inst getName] ([$master getName]) has no load and stays"
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
    } else {
      lappend inputs [$other getName]
    }
  }
  lappend swept [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  foreach other [lsort -unique $outputs] {
    odb::dbNet_destroy $other
  }
  lappend orphans {*}$inputs
}
puts "eco1: [llength $swept] dead cells swept"
foreach cell [lsort -index 0 $swept] {
  puts "eco1:   swept [lindex $cell 0] [lindex $cell 1]"
}

# PLACEMENT
# Each new cell starts at the centre of the cells it connects to, settled over
# a few passes since cone cells also connect to each other. The fill is taken
# out, the new cells are legalized with every other cell locked, and the fill
# goes back wherever no new cell landed, under its old name.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco1: [llength $fill] fill cells taken out"

set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $placed [$other_inst getName]] && ![dict get $placed [$other_inst getName]]} continue
        set box [$other_inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict get $placed [$inst getName]]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The clock nets keep their wires, so no new cell may sit under a clock wire
# on M1 or M2, where it would cover the cell's pin access. Those wires are
# placement blockages for the legalization, one row high.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set blockages {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} continue
      set y_min [expr {$core_y + ([$shape yMin] - $core_y) / $row_height * $row_height}]
      set y_max [expr {$core_y + (([$shape yMax] - $core_y + $row_height - 1) / $row_height) * $row_height}]
      lappend blockages [odb::dbBlockage_create $block [$shape xMin] $y_min [$shape xMax] $y_max]
    }
  }
}
puts "eco1: [llength $blockages] clock wires on M1 and M2 blocked for the legalization"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moves {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend moves [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]]]
}
foreach move $moves {
  puts "eco1:   placed [join $move { }]"
}

# Fill back where it fits
set taken [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach cell $fill {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x_max > [lindex $span 0]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco1: $restored fill cells put back, [llength $dropped] made room"
foreach name $dropped {
  puts "eco1:   fill removed $name"
}
# The sites of the swept cells and the rest of each dropped filler's span are
# filled again one site a cell, in the flavour of the cell that was there, so
# that the wells and implants stay continuous.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set holes {}
foreach cell $fill {
  if {[lsearch -exact $dropped [lindex $cell 0]] >= 0} {
    lappend holes $cell
  }
}
foreach cell $swept {
  lappend holes $cell
}
set refilled 0
foreach cell $holes {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  set flavour [lindex [split $master_name _] end]
  set x_max [expr {$x + [$master getWidth]}]
  for {set site $x} {$site < $x_max} {incr site $site_width} {
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$site < [lindex $span 1] && $site + $site_width > [lindex $span 0]} {
          set free 0
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$flavour] ECO1_FILLER_$refilled]
    $inst setOrient $orient
    $inst setLocation $site $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
puts "eco1: $refilled one-site fill cells in the swept cells' sites and the rest of the dropped fill"
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# NETS TO ROUTE
# Every net whose pins changed is routed again in full; every other net keeps
# its wires.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set handle [open $flow_dir/8_1_patch.changes w]
foreach cell [lsort -index 0 $swept] {
  puts $handle "swept [lindex $cell 0] [lindex $cell 1]"
}
foreach name [lsort $dropped] {
  puts $handle "fill $name"
}
close $handle
set handle [open $flow_dir/touched_nets.txt w]
puts $handle [join [lsort $touched] "\n"]
close $handle
puts "eco1: [llength $touched] nets to route"

write_db $flow_dir/8_1_patch.odb
write_def $flow_dir/8_1_patch.def
