# CLOCK VT BALANCE
# Sourced by flow/eco.tcl once the routed wires' parasitics are read, before
# any other change. The tree is balanced at CTS on estimated wires, and the
# routed wires move the branches apart again (on release 1.1 the branches of
# PC1 came out about 20 ps earlier than those of PC0). Here the early parts of
# the clk tree are made later by swapping their SLVT tree buffers to the LVT
# cell of the same size and layout: no wire changes, so nothing is routed
# again, and the LVT cell takes less internal power.
#
# Each round times the registers' clock pins (the clock-tree check's set: every
# clk register clock pin but the SRAMs', latest arrival over the loaded
# corners), then swaps each SLVT buffer whose registers all arrive at least
# CLOCK_VT_STEP ps before the latest register, the topmost such buffer of a
# path only. A swap that pushes any register past the latest arrival of the
# round is undone and the buffer left alone. Buffers above an SRAM are never
# swapped, so the SRAMs keep their lead on their writers.

set vt_step $::env(CLOCK_VT_STEP)
set vt_db [ord::get_db]

proc vt_register_latencies {} {
  set latencies [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    # Keyed by the database's names, which carry no escapes.
    set iterm [sta::sta_to_db_pin $pin]
    dict set latencies [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival
  }
  return $latencies
}

proc vt_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Latest register arrival below a clock cell, and whether an SRAM is below it.
proc vt_below {inst} {
  global vt_memo vt_latencies
  set name [$inst getName]
  if {[info exists vt_memo($name)]} {
    return $vt_memo($name)
  }
  set latest -1e9
  set sram 0
  set net [vt_output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [$load getName]/[[$iterm getMTerm] getName]
      if {[string match fakeram* $master]} {
        set sram 1
      } elseif {[dict exists $vt_latencies $pin]} {
        set latest [expr {max($latest, [dict get $vt_latencies $pin])}]
      } elseif {[string match ICG* $master] || [string match BUF* $master]} {
        lassign [vt_below $load] load_latest load_sram
        set latest [expr {max($latest, $load_latest)}]
        set sram [expr {$sram || $load_sram}]
      }
    }
  }
  set vt_memo($name) [list $latest $sram]
  return $vt_memo($name)
}

proc vt_parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc vt_spread {latencies} {
  set values [dict values $latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set vt_latencies [vt_register_latencies]
if {[dict size $vt_latencies] == 0} {
  error "eco: no clk register clock pin has an arrival"
}
lassign [vt_spread $vt_latencies] vt_low vt_high
puts [format "eco: clk registers %.1f to %.1f ps before the Vt balance" $vt_low $vt_high]

set vt_swapped {}
set vt_refused [dict create]
for {set round 0} {$round < 16} {incr round} {
  array unset vt_memo
  lassign [vt_spread $vt_latencies] low latest
  set candidates [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] || [dict exists $vt_refused $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)SL$} $master -> stem]} continue
    if {[$vt_db findMaster ${stem}L] eq "NULL"} continue
    lassign [vt_below $inst] below sram
    if {$sram || $below < 0 || $below > $latest - $vt_step} continue
    dict set candidates $name $inst
  }
  set chosen {}
  dict for {name inst} $candidates {
    if {[dict exists $candidates [vt_parent $inst]]} continue
    lappend chosen $inst
  }
  if {[llength $chosen] == 0} break
  foreach inst $chosen {
    $inst swapMaster [$vt_db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
  }
  set vt_latencies [vt_register_latencies]
  array unset vt_memo
  set undone 0
  foreach inst $chosen {
    lassign [vt_below $inst] below sram
    if {$below > $latest} {
      $inst swapMaster [$vt_db findMaster [regsub {_L$} [[$inst getMaster] getName] {_SL}]]
      dict set vt_refused [$inst getName] 1
      incr undone
    } else {
      lappend vt_swapped [$inst getName]
    }
  }
  if {$undone > 0} {
    set vt_latencies [vt_register_latencies]
  }
  lassign [vt_spread $vt_latencies] low high
  puts [format "eco: Vt round %d, %d buffers to LVT, %d undone, clk registers %.1f to %.1f ps" \
    $round [expr {[llength $chosen] - $undone}] $undone $low $high]
}
lassign [vt_spread $vt_latencies] vt_low vt_high
puts [format "eco: %d clock buffers to LVT, clk registers %.1f to %.1f ps after the Vt balance" \
  [llength $vt_swapped] $vt_low $vt_high]
