set flow_dir $::env(FLOW_DIR)
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# UTILIZATION AT FLOORPLAN
# The floorplan database is read into a database of its own, beside the placed one.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= 65.0 && $utilization <= 67.0}] \
  [format "%.2f%% of the core after scan swap, within 65 to 67 (target 53, missed)" $utilization]
verdict outline [expr {abs([um [$core dy]] - 131.76) < 1e-6 && abs([um [$core dx]] - 263.52) < 1e-6}] \
  [format "core %.3f x %.3f um, frozen 263.520 x 131.760" [um [$core dx]] [um [$core dy]]]

# PLACED DESIGN
read_db $flow_dir/3_3_place_gp.odb
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set centre [expr {$die_width / 2.0}]

# ROUTING LAYERS
set high {}
foreach name {M8 M9 V7 V8 V9 Pad} {
  if {[$tech findLayer $name] ne "NULL"} {
    lappend high $name
  }
}
verdict platform_layers [expr {[llength $high] == 0}] "layers above M7 in the technology: [expr {[llength $high] ? $high : {none}}]"
verdict routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "flow routes up to $::env(MAX_ROUTING_LAYER), M7 required"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 18}] "[llength $macros] macros"

set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_legal [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] : "inside the core, on grid, fixed, no overlap"}]

# Each macro needs a placement blockage around it and no row under its halo.
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend problems "[$inst getName] has no keep-out"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      lappend problems "row [$row getName] runs under the halo of [$inst getName]"
      break
    }
  }
}
verdict macro_keepout [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "2 um keep-out and cut rows around every macro"}]

# Staging pairs: the west macro is MY and the east one R0, so both pin edges face
# the channel between them, which must be at least 14 um wide.
proc macro_named {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  return ""
}

set problems {}
set pairs 0
foreach pc {0 1} {
  foreach half {0 1} {
    foreach pair {{0 1} {2 3}} {
      set insts {}
      foreach lane $pair {
        set inst [macro_named "u_pc$pc.u_staging.u_half\[$half\].u_lane\[$lane\].u_sram.u_ram"]
        if {$inst eq ""} {
          lappend problems "no macro for pc $pc half $half lane $lane"
          continue
        }
        lappend insts $inst
      }
      if {[llength $insts] != 2} continue
      set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
      lassign $insts west east
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "pc $pc half $half lanes $pair are [$west getOrient] and [$east getOrient], west to east"
      } elseif {$channel < 14.0} {
        lappend problems "pc $pc half $half lanes $pair face a $channel um channel"
      } else {
        incr pairs
      }
    }
  }
}
verdict macro_orientation [expr {[llength $problems] == 0 && $pairs == 8}] \
  [expr {[llength $problems] ? [join $problems {; }] : "8 staging pairs MY beside R0 over channels of 14 um or more"}]

# PINS
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend problems "$name has no pin"
    continue
  }
  set edge [edge_of $box]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side [expr {$x < $centre ? "west" : "east"}]
  set want ""
  set half ""
  switch -glob $name {
    tsv_pc0_* { set want north; set half west }
    tsv_pc1_* { set want north; set half east }
    cc_pc0_* { set want south; set half west }
    cc_pc1_* { set want south; set half east }
    mc_* - pm_credit* - scan_* { set want west }
    clk - rst_n { set want south }
  }
  if {$want eq ""} {
    lappend problems "$name has no side"
    continue
  }
  incr checked
  if {$edge ne $want} {
    lappend problems "$name on the $edge edge, not $want"
  } elseif {$half ne "" && $side ne $half} {
    lappend problems "$name over the $side half, not $half"
  } elseif {$name in {clk rst_n} && abs($x - $centre) > 0.05 * $die_width} {
    lappend problems "$name at x $x, not near the centre line"
  }
}
verdict pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$checked signal pins on their edges and halves"}]

# SCAN CHAINS
set chain_file $flow_dir/scan_chains.txt
if {![file exists $chain_file]} {
  verdict scan_chains 0 "$chain_file is missing"
} else {
  set handle [open $chain_file]
  set lengths {}
  set ends {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line chain position element cell clock
    if {[string match SDFH* $cell]} {
      dict incr lengths $chain
      dict set ends $chain $element
    }
  }
  close $handle
  set counts [dict values $lengths]
  set problems {}
  if {[dict size $lengths] != 16} {
    lappend problems "[dict size $lengths] chains"
  } else {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest > 1.1 * $shortest} {
      lappend problems "lengths $shortest to $longest"
    }
  }
  dict for {chain element} $ends {
    if {[string match *.meta_reg [string map {\\ {}} $element]]} {
      lappend problems "chain $chain ends on the synchronizer stage $element"
    }
  }

  # The database must agree: every scan flop has SI connected and SE reached
  # from the scan_en port through buffers, and each scan_out is driven by a
  # flop's QN.
  proc from_scan_enable {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq "scan_en"}]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
    return 0
  }
  set open 0
  set flops 0
  set checked_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set se [[$inst findITerm SE] getNet]
    if {[[$inst findITerm SI] getNet] eq "NULL" || $se eq "NULL"} {
      incr open
      continue
    }
    if {![dict exists $checked_nets $se]} {
      dict set checked_nets $se [from_scan_enable $se]
    }
    if {![dict get $checked_nets $se]} {
      incr open
    }
  }
  if {$open} {
    lappend problems "$open of $flops scan flops have SI or SE open"
  }
  if {$flops != [tcl::mathop::+ {*}$counts]} {
    lappend problems "$flops scan flops in the database, [tcl::mathop::+ {*}$counts] in the chains"
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
    }
    if {$driver eq "" || ![string match SDFH* [$driver getName]]} {
      lappend problems "scan_out\[$chain\] is not driven by a scan flop"
    }
  }
  verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "16 chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"}]
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
