# SCAN ORDER AFTER THE TREE
# The chains were stitched by location before the tree existed, so most hops
# joined registers of different leaves and gates, and each such hop carried the
# skew and derate of two separate clock paths into its hold check. The clk
# registers are now taken in the order of a walk through the built tree, each
# leaf's registers together and sibling leaves one after another, and cut into
# the same chain lengths. Chain 0 keeps its mc_clk registers and lockup latch.

set block [ord::get_db_block]

proc restitch_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc restitch_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_nearest {items cursor} {
  set best ""
  set best_distance 0
  lassign $cursor cursor_x cursor_y
  foreach item $items {
    lassign [lindex $item 1] x y
    set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# Registers of a net in a nearest-neighbour walk from the cursor, then each
# child branch, nearest first. The cursor is the last register taken.
proc restitch_walk {net cursor_name order_name} {
  upvar 1 $cursor_name cursor
  upvar 1 $order_name order
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [restitch_output $inst]
    if {$output ne ""} {
      if {[$output getNet] ne "NULL"} {
        lappend branches [list [$output getNet] [restitch_location $inst]]
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks [list $inst [restitch_location $inst]]
    }
  }
  while {[llength $sinks]} {
    set next [restitch_nearest $sinks $cursor]
    set sinks [lsearch -all -inline -not -exact $sinks $next]
    lappend order [lindex $next 0]
    set cursor [lindex $next 1]
  }
  while {[llength $branches]} {
    set next [restitch_nearest $branches $cursor]
    set branches [lsearch -all -inline -not -exact $branches $next]
    restitch_walk [lindex $next 0] cursor order
  }
}

# CHAINS AS STITCHED
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stitched {}
set handle [open $flow_dir/scan_chains.txt r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position element cell clock
  if {$cell eq "port"} continue
  dict lappend stitched $chain [list [dict get $by_name $element] $cell $clock]
}
close $handle

set segments {}
set old_clk_flops {}
dict for {chain elements} $stitched {
  set head [lsearch -index 2 -exact $elements clk]
  set prefix [lrange $elements 0 [expr {$head - 1}]]
  set flops [lmap element [lrange $elements $head end] {lindex $element 0}]
  if {[llength [lsearch -all -index 2 -exact [lrange $elements $head end] mc_clk]]} {
    error "scan: chain $chain returns to mc_clk after its clk registers"
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  # The last register stays: its QN reaches scan_out through buffers that
  # repair also shares with functional loads.
  set tail [lindex $flops end]
  set flops [lrange $flops 0 end-1]
  lappend segments [list $chain $prefix $head_net [llength $flops] $tail]
  lappend old_clk_flops {*}$flops
}

# TREE ORDER
set tails [lmap segment $segments {lindex $segment 4}]
set order {}
set clk_net [[$block findBTerm clk] getNet]
set cursor [restitch_location [lindex $old_clk_flops 0]]
restitch_walk $clk_net cursor order
set order [lmap inst $order {expr {$inst in $tails ? [continue] : $inst}}]
set old_sorted [lsort [lmap inst $old_clk_flops {$inst getName}]]
set new_sorted [lsort [lmap inst $order {$inst getName}]]
if {$old_sorted ne $new_sorted} {
  error "scan: the tree walk found [llength $order] clk registers, the chains hold [llength $old_clk_flops]"
}

# RESTITCH
foreach inst $old_clk_flops {
  [$inst findITerm SI] disconnect
}
set start 0
set chain_lines {}
foreach segment $segments {
  lassign $segment chain prefix head_net length tail
  set flops [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set net $head_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  [$tail findITerm SI] disconnect
  [$tail findITerm SI] connect $net

  set position 0
  lappend chain_lines "$chain $position scan_in\[$chain\] port -"
  foreach element $prefix {
    lassign $element inst cell clock
    incr position
    lappend chain_lines "$chain $position [string map {\\ {}} [$inst getName]] $cell $clock"
  }
  foreach inst [concat $flops [list $tail]] {
    incr position
    lappend chain_lines "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] clk"
  }
  incr position
  lappend chain_lines "$chain $position scan_out\[$chain\] port -"
}

# NETS LEFT WITHOUT A LOAD
# Scan-only QN nets, and buffers that repair had put ahead of a scan input.
set removed_buffers 0
set removed_nets 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      odb::dbInst_destroy $driver
      incr removed_buffers
    } else {
      [lindex $iterms 0] disconnect
    }
    odb::dbNet_destroy $net
    incr removed_nets
    set changed 1
  }
}
puts "scan: $removed_buffers buffers and $removed_nets nets left without a load removed"

set handle [open $flow_dir/4_cts.scan_chains.txt w]
puts $handle "# chain position element cell clock"
puts $handle "# Every SDFH stage shifts through SI to QN and inverts; the DLLx1 lockup latch does not."
puts $handle [join $chain_lines \n]
close $handle
puts "scan: [llength $order] clk registers restitched in tree order"
