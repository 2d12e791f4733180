source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set out_dir [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "/tmp/hold_causes"}]]
if {[string first [file normalize $flow_dir] $out_dir] == 0} {
  error "hold_causes: OUT must lie outside FLOW_DIR"
}
file mkdir $out_dir
set hold_margin 10
set started [clock seconds]

proc write_lines {name lines} {
  global out_dir
  set file [open $out_dir/$name w]
  puts $file [join $lines \n]
  close $file
}

# TREE-STAGE TIMING
# The tree stage read the constraints before the tree and again after it, with
# propagated clocks, so the port budgets count from a register near the mean
# clock arrival. The register chosen depends on the parasitics present at that
# moment, which the checkpoint cannot reproduce exactly.
read_db $flow_dir/4_1_tree.odb
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_flow_exceptions
estimate_parasitics -placement
report_worst_slack -min -digits 1
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references [string map {, " "} $key]
}
write_lines references.txt $references

# DERATED HOLD PATHS
# One path per endpoint and corner below the repair margin, clock paths
# expanded, so that the clock pins, CRPR, uncertainty and hold time can be read
# off each path.
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin -format full_clock_expanded -digits 3 > $out_dir/hold_$corner.rpt
}

# ENDPOINT CLASSES
# The worst hold path of every endpoint, for the endpoints that hold cells of
# later stages serve. Path ends are invalid after the next search, so they are
# read out at once.
set lines {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  lappend lines [format "%s %s %.3f" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
write_lines endpoints.txt $lines

# CLOCK PINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver -
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [[$load getInst] getName]
      }
    }
    set box [$inst getBBox]
    lappend lines [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [$net getName] $driver]
  }
}
write_lines clock_pins.txt $lines

# NOMINAL CLOCK ARRIVALS
# Derates off, each pin on the reported clock paths gets its early and late
# arrival. The summary takes the skew as the nominal capture arrival less the
# nominal launch arrival less the nominal CRPR at the common pin, and the OCV
# below the common point as the derated clock terms of the check less that
# skew. Even without derates the early and late arrivals differ by a little
# (the pin capacitance ranges of the library), which CRPR removes above the
# common pin.
set report_pins {}
set picked {}
foreach corner $corners {
  set file [open $out_dir/hold_$corner.rpt]
  set previous ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set from_port 0
    }
    if {[string match "*(input port*" $line]} {
      set from_port 1
    }
    if {[regexp {^\s+\S+\s+\S+ [v^] (\S+) \(} $line -> pin]} {
      dict set report_pins $pin 1
      set previous $pin
      continue
    }
    if {![string match "*data arrival time*" $line]} continue
    set kind [regsub -all {\[\d+\]} [lindex [split $previous /] end] ""]
    if {$from_port} {
      set kind "$kind from port"
    }
    if {![dict exists $picked $corner $kind]} {
      dict set picked $corner $kind [list $start $previous]
    }
  }
  close $file
}

unset_timing_derate
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

proc nominal_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
        set key [list $corner $clock $mark $side]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } else {
          dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Every register clock pin as well, for the skew of the scan hops that meet
# the margin.
dict for {name flag} $report_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    dict set report_pins $name $pin
  } else {
    dict unset report_pins $name
  }
}
foreach pin [sta::all_registers -clock_pins] {
  dict set report_pins [get_full_name $pin] $pin
}
set lines {}
dict for {name pin} $report_pins {
  dict for {key time} [nominal_arrivals $pin] {
    lappend lines [format "%s %s %.3f" $name $key $time]
  }
}
write_lines nominal.txt $lines

# NOMINAL CHECK PATHS
# The worst path of each endpoint kind, timed again without derates, so that
# the nominal arrivals and CRPR can be checked against full reports.
file delete $out_dir/nominal_check.rpt
dict for {corner kinds} $picked {
  dict for {kind pair} $kinds {
    lassign $pair start end
    report_checks -path_delay min -corner $corner -from $start -to $end \
      -format full_clock_expanded -digits 3 >> $out_dir/nominal_check.rpt
  }
}

# HOLD CELLS
# Instance names of the repair cells per checkpoint. In the final database each
# cell is followed forward through further hold cells, and through port
# buffers and other combinational cells, to the register, latch, SRAM or port
# pins it serves. Each pin is written as pin@depth, the depth counting the
# other cells passed, and the summary uses the least deep pins.
proc served_pins {inst} {
  set sinks {}
  set queue [list [list $inst 0]]
  set visited [dict create [$inst getName] 1]
  while {[llength $queue] && [dict size $visited] < 200} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(S?DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)} $master]} {
          lappend sinks [$load getName]/[[$iterm getMTerm] getName]@$depth
        } elseif {![dict exists $visited [$load getName]]} {
          dict set visited [$load getName] 1
          set step [expr {[string match hold* [$load getName]] ? 0 : 1}]
          lappend queue [list $load [expr {$depth + $step}]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]@$depth
      }
    }
  }
  return $sinks
}

set lines {}
foreach name {4_cts 5_1_grt 7_eco} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $flow_dir/$name.odb
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {$name eq "7_eco"} {
      lappend lines "$name [$inst getName] [[$inst getMaster] getName] [join [served_pins $inst] ,]"
    } else {
      lappend lines "$name [$inst getName]"
    }
  }
  odb::dbDatabase_destroy $db
}
write_lines hold_cells.txt $lines

puts "hold_causes: done in [expr {[clock seconds] - $started}] s"
