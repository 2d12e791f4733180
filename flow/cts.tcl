source [file dirname [info script]]/setup.tcl

read_db $flow_dir/3_5_place_dp.odb
read_constraints
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* SDFL* ICG* DHL* DLL*}
# The HB delay cells give hold repair more delay per cell than a BUFx2.
unset_dont_use {HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no register pin or
# wire of the core is a port's load or driver.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# An input whose first buffer came from repair at placement had it up to 33 um
# from the pin (pm_credit[1]), and the port then drove that wire itself, which
# a timing view with a sharp edge at the pin cannot show. Each input's first
# buffer moves beside its pin; legalization puts it on a row.
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved_port_buffers
}
puts "cts: $moved_port_buffers input buffers moved beside their pins"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off before the tree and hung on
# their gate's tree afterwards.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend rams [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $rams] SRAM clock pins set aside"

# WIDE GATES
# A gate of a few hundred registers spread over a whole half (each slot of the
# AB-mode write ring spans about 80 x 125 um) got a tree of two levels with
# long wires to its leaves, and its registers spread by 110 ps on the routed
# wires. Such a gate is split into copies along the longer side of its
# registers until no copy's registers span more than GATE_SPAN, and each copy
# gets a tree of its own. The copies share the gate's inputs.
set gate_span [expr {$::env(GATE_SPAN) * $dbu_per_um}]
set wide_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend wide_gates $inst
  }
}
set copies 0
while {[llength $wide_gates]} {
  set inst [lindex $wide_gates 0]
  set wide_gates [lrange $wide_gates 1 end]
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 32 || [llength $registers] > 1000} continue
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $gate_span} continue
  set index [expr {$width >= $height ? 0 : 1}]
  set ordered {}
  foreach iterm $registers {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set name [$inst getName]_copy_$copies
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach entry [lrange $ordered [expr {[llength $ordered] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  lappend wide_gates $inst $copy
  incr copies
}
puts "cts: $copies copies of wide clock gates"

# CLOCK GATES
# Gates take the SLVT flavour of the same size, like the tree's buffers. Each
# gate moves to the middle of the registers that it clocks, so that its tree
# starts where its loads are. Legalization puts it on a row.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  puts [format "cts: %s at (%.1f, %.1f) um, %d loads" [$inst getName] \
    [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}] [llength $xs]]
  $inst setLocation $x $y
}

# TREE
# SLVT buffers: about a fifth less delay a stage than LVT at SS.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The builder balances the gates' branches with delay chains from its own
# estimate, which left the gated domains 64 ps apart. The chains are taken out
# and the branches balanced again below on timed latencies.
set chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr chains
}
puts "cts: $chains delay buffers of the tree builder removed"

# SRAM CLOCKS
# An SRAM needs 50 ps of hold on its inputs at every corner, and its writers
# sit at the leaves of other gates' trees. Each gate's SRAMs are therefore
# clocked two stages below the gate: one buffer at the middle of the gate's
# SRAMs, fed from the gate's output, and one beside each clock pin. The SRAMs
# then lead their writers by about the gate tree's lower levels.
set ram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ram_pin_centre {inst} {
  set box [[$inst findITerm clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ram_groups {}
foreach ram $rams {
  lassign $ram inst root_name
  dict lappend ram_groups $root_name $inst
}
set ram_index 0
dict for {root_name insts} $ram_groups {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "cts: SRAM clock net $root_name is gone after the tree"
  }
  set feed $root
  if {[llength $insts] > 1} {
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [ram_pin_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set group [place_buffer clkbuf_ram_root_$ram_index $ram_buffer $x $y]
    [$group findITerm A] connect $root
    set feed [[$group findITerm Y] getNet]
    puts [format "cts: %d SRAMs of %s under clkbuf_ram_root_%d at (%.1f, %.1f) um" [llength $insts] \
      $root_name $ram_index [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}]]
  }
  foreach inst $insts {
    lassign [ram_pin_centre $inst] pin_x pin_y
    # Beside the pin, outside the macro's halo; legalization moves it onto a row.
    set macro_box [$inst getBBox]
    set outside [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? \
      [$macro_box xMin] - 4000 : [$macro_box xMax] + 3000}]
    set buffer [place_buffer clkbuf_ram_$ram_index $ram_buffer $outside $pin_y]
    [$buffer findITerm A] connect $feed
    [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
    incr ram_index
  }
}

# ROOT BUFFERS AT THE CLOCK PINS
# The builder puts a clock's root buffers at the middle of their sinks, so the
# port's driver saw the whole wire from the pin (56 ps at SS for clk). A
# single root buffer moves beside its pin; where the port feeds more than one,
# a new buffer beside the pin drives them all.
foreach port_name {clk mc_clk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set box [$bterm getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2, 2 * $dbu_per_um)}]
  set y [expr {max(([$box yMin] + [$box yMax]) / 2, 2 * $dbu_per_um)}]
  if {[llength $loads] == 1} {
    set root [[lindex $loads 0] getInst]
    $root setLocation $x $y
    puts "cts: [$root getName] moved beside the $port_name pin"
    continue
  }
  set root [place_buffer clkbuf_port_$port_name [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $x $y]
  set root_net [[$root findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  # A root buffer of the builder that only passes the clock on to the next
  # level is taken out, so the pin buffer drives that level (one stage less).
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # The ungated registers' root stays: their balance buffers go ahead of it.
    if {[string match clkbuf_regs_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set buffers_only 1
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {!$buffers_only} continue
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $root_net
    }
    puts "cts: [$inst getName] taken out, its loads moved to clkbuf_port_$port_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "cts: clkbuf_port_$port_name beside the $port_name pin drives [llength [$root_net getITerms]] pins"
}

# LEAF PLACEMENT
# Some leaves of the builder sit tens of microns from their registers or
# spread over a whole band (the input registers under their pins), which gave
# clock pins up to 98 ps of slew at TT against the kit's 60. A leaf whose
# registers span more than LEAF_SPAN is split in two along its longer side,
# the new buffer fed from the same net; then every leaf buffer moves to the
# middle of its registers, dummy loads with it.
proc leaf_loads {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set registers {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
      lappend registers $iterm
    } else {
      return ""
    }
  }
  if {[llength $registers] == 0} {
    return ""
  }
  return [list $registers $dummies]
}

proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set span_limit [expr {$::env(LEAF_SPAN) * $dbu_per_um}]
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set loads [leaf_loads $inst]
    if {$loads eq ""} continue
    set registers [lindex $loads 0]
    if {[llength $registers] < 4} continue
    lassign [load_box $registers] low_x low_y high_x high_y
    if {($high_x - $low_x) + ($high_y - $low_y) <= $span_limit} continue
    set index [expr {($high_x - $low_x) >= ($high_y - $low_y) ? 0 : 1}]
    set ordered {}
    foreach iterm $registers {
      lappend ordered [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set name clkbuf_split_$split
    set sibling [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$sibling findITerm A] connect [[$inst findITerm A] getNet]
    [$sibling findITerm Y] connect $net
    foreach entry [lrange $ordered $half end] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $sibling setLocation {*}[$inst getLocation]
    $sibling setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split wide leaves split"

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set loads [leaf_loads $inst]
  if {$loads eq ""} continue
  lassign $loads registers dummies
  lassign [load_box $registers] low_x low_y high_x high_y
  set centre_x [expr {($low_x + $high_x) / 2}]
  set centre_y [expr {($low_y + $high_y) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 5 * $dbu_per_um} {
    $inst setLocation $centre_x $centre_y
    foreach dummy $dummies {
      $dummy setLocation $centre_x $centre_y
    }
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# Moving the leaves left wires of 30 to 40 ps, with 100 to 140 ps of slew, from
# the buffers above them. A buffer that drives only leaves moves to their middle.
set centred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set leaves {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![string match clkbuf* [$load getName]] || [leaf_loads $load] eq ""} {
      set leaves {}
      break
    }
    lappend leaves $iterm
  }
  if {[llength $leaves] < 2} continue
  lassign [load_box $leaves] low_x low_y high_x high_y
  set centre_x [expr {($low_x + $high_x) / 2}]
  set centre_y [expr {($low_y + $high_y) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 5 * $dbu_per_um} {
    $inst setLocation $centre_x $centre_y
    incr centred
  }
}
puts "cts: $centred buffers above the leaves moved to their middle"

source [file dirname [info script]]/scan_restitch.tcl

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement

# LEAF SIZING
# Most of the tree's internal power is in its leaves, and a BUFx12 is more than
# a cluster of 24 registers needs. Each leaf takes the smallest SLVT buffer of
# BUFx6f, BUFx8, BUFx10 and BUFx12 that keeps its registers' clock-pin slew at
# SS within LEAF_SLEW ps on the estimated wires, 10 ps under the kit's 60 at
# the slowest corner. A smaller leaf also loads the stage above it less, so the
# latency at the registers moves by a few picoseconds only. The cells shrink
# in place, so the placement stays legal; the branches are balanced after.
set leaf_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} continue
  set loads [leaf_loads $inst]
  if {$loads eq ""} continue
  lappend leaves $inst
  $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes 0]]
}
set_propagated_clock [all_clocks]
for {set round 0} {$round < [llength $leaf_sizes]} {incr round} {
  estimate_parasitics -placement
  set upsized 0
  foreach inst $leaves {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {$worst <= $::env(LEAF_SLEW)} continue
    set index [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {$index + 1 >= [llength $leaf_sizes]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]]
    incr upsized
  }
  if {$upsized == 0} break
}
set sizes {}
foreach inst $leaves {
  dict incr sizes [[$inst getMaster] getName]
}
puts "cts: leaf sizes $sizes"

# BRANCH BALANCE
# Branches are balanced on the legal placement, since moving the leaves and
# gates shifts their latencies by up to 20 ps. Each register belongs to the clock gate above it, or to its clock port when
# ungated. A branch whose mean latency at SS is short of its target gets
# buffers ahead of its gate (or of the root of the ungated tree).
proc register_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc branch_latencies {corner} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set domain [register_domain [sta::sta_to_db_pin $pin]]
      if {$domain eq ""} continue
      dict lappend means $domain [dict get $corners $corner]
    }
  }
  return [dict map {domain values} $means {
    expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

proc branch_entry {domain} {
  set block [ord::get_db_block]
  set inst [$block findInst $domain]
  if {$inst ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set root [$block findInst clkbuf_regs_0_$domain]
  if {$root ne "NULL"} {
    return [$root findITerm A]
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_step 0
# The target is the latest branch as built.
set latencies [branch_latencies [lindex $corners 0]]
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
for {set round 0} {$round < 40} {incr round} {
  if {$round > 0} {
    set latencies [branch_latencies [lindex $corners 0]]
  }
  set added 0
  dict for {domain latency} $latencies {
    set target $latest
    # A branch less than half a first buffer short stays as it is.
    if {$latency > $target - $::env(BRANCH_TOLERANCE)} continue
    # Ungated registers of mc_clk have their own clock and are left alone.
    if {$domain eq "mc_clk"} continue
    set entry [branch_entry $domain]
    if {$entry eq ""} continue
    # The first BUFx2 ahead of a gate adds about 40 ps at SS with the wire to
    # the gate, each further one about 19. The count aims short of the target,
    # so that a branch is never pushed past it.
    set count [expr {max(1, int(($target - $latency - 21.0) / 19.0))}]
    puts [format "cts: round %d, %s at %.1f ps against %.1f, %d buffers" $round $domain $latency $target $count]
    for {set index 0} {$index < $count} {incr index} {
      set net [$entry getNet]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -load_pins [list [[$entry getInst] getName]/[[$entry getMTerm] getName]] \
        -buffer_name clkbalance_$balance_step -net_name clkbalance_net_$balance_step
      incr balance_step
    }
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {domain latency} [branch_latencies [lindex $corners 0]] {
  puts [format "cts: branch %-36s %.1f ps" $domain $latency]
}
puts "cts: $balance_step balance buffers"

detailed_placement

write_checkpoint 4_1_tree
set ::clock_tree_built 1
read_constraints
set_flow_exceptions

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints were read
# again once the tree was built. Both corners are loaded, so setup is repaired
# at SS and hold at both.
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage -file $flow_dir/4_cts.cells.rpt
write_checkpoint 4_cts
