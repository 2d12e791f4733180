source [file dirname [info script]]/setup.tcl

read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FEED POINTS
# The chip feeds the block on a 40 um grid centred on the die, VDD and VSS
# alternating in a checkerboard. pdngen lays each M7 pair with VSS to the west
# and VDD to the east, the pair 0.272 um west of its feed column, and every
# feed point below moves onto the centre of its own rail's strap.
set feed_pitch 40.0
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set columns {}
for {set x [expr {$centre_x - $feed_pitch / 2.0 - $feed_pitch * floor(($centre_x - $feed_pitch / 2.0 - $core_lx) / $feed_pitch)}]} \
    {$x < $die_width - $core_lx} {set x [expr {$x + $feed_pitch}]} {
  lappend columns $x
}
set rows {}
for {set y [expr {$centre_y - $feed_pitch / 2.0 - $feed_pitch * floor(($centre_y - $feed_pitch / 2.0 - $core_ly) / $feed_pitch)}]} \
    {$y < $die_height - $core_ly} {set y [expr {$y + $feed_pitch}]} {
  lappend rows $y
}

# GRID
# M5 is the ASAP7 platform's own pitch. M6 and M7 take the share that the
# static drop needs, set in the make fragment.
set m6_width $::env(PDN_M6_WIDTH)
set m6_pitch $::env(PDN_M6_PITCH)
set m7_width $::env(PDN_M7_WIDTH)
set m7_pitch $::env(PDN_M7_PITCH)
set strap_spacing 0.096
if {abs($feed_pitch / $m7_pitch - round($feed_pitch / $m7_pitch)) > 1e-6} {
  error "pdn: the M7 pitch $m7_pitch must divide the feed pitch $feed_pitch"
}
set m7_vdd_left [expr {[lindex $columns 0] - $strap_spacing / 2.0 - $m7_width}]
set m7_offset [expr {fmod($m7_vdd_left - $core_lx, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The SRAM supplies are M4 rails along the macro; the M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# FEED POINT LIST
# Each point is moved onto the centre of its net's nearest M7 strap.
proc m7_straps {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDX] > [$box getDY]} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $centres
}

set straps(VDD) [m7_straps VDD]
set straps(VSS) [m7_straps VSS]
set sources(VDD) {}
set sources(VSS) {}
set row_index 0
foreach y $rows {
  set column_index 0
  foreach x $columns {
    set net [expr {($row_index + $column_index) % 2 == 0 ? "VDD" : "VSS"}]
    set y_dbu [expr {round($y * $dbu)}]
    set best ""
    foreach strap $straps($net) {
      lassign $strap strap_x low high
      if {$y_dbu < $low || $y_dbu > $high} continue
      set distance [expr {abs($strap_x - $x * $dbu)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strap_x]
      }
    }
    if {$best eq "" || [lindex $best 0] > 2.0 * $dbu} {
      error "pdn: no $net strap on M7 near the feed point ($x, $y)"
    }
    lappend sources($net) [list [expr {[lindex $best 1] / double($dbu)}] $y]
    incr column_index
  }
  incr row_index
}

set handle [open $flow_dir/power_sources.toml w]
puts $handle "# Written by flow/pdn.tcl: feed points on a 40 um grid, centred on the die"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point $sources($net) {
    lappend points [format {["M7", %.3f, %.3f]} {*}$point]
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
foreach net {VDD VSS} {
  set handle [open $flow_dir/power_sources_$net.loc w]
  foreach point $sources($net) {
    puts $handle [format "%.3f, %.3f, 1.0, %s" {*}$point [expr {$net eq "VDD" ? 0.7 : 0.0}]]
  }
  close $handle
}
puts "pdn: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"

# TRACK SHARE
# A routing track is lost where a minimum-width wire on it would break spacing
# to a strap. The share is that count over all tracks across the core.
proc track_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set low_edge [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high_edge [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set tracks {}
  foreach track [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]] {
    if {$track >= $low_edge && $track <= $high_edge} {
      lappend tracks $track
    }
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set lost {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        set low [expr {($vertical ? [$box xMin] : [$box yMin]) - $reach}]
        set high [expr {($vertical ? [$box xMax] : [$box yMax]) + $reach}]
        set first [expr {[lsearch -integer -sorted -bisect $tracks $low] + 1}]
        for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $high} {incr index} {
          if {[lindex $tracks $index] > $low} {
            dict set lost $index 1
          }
        }
      }
    }
  }
  return [expr {100.0 * [dict size $lost] / [llength $tracks]}]
}

set handle [open $flow_dir/pdn.txt w]
foreach layer {M5 M6 M7} {
  puts $handle [format "track_share_%s_pct %.1f" $layer [track_share $layer]]
}
puts $handle [format "m6_strap_um %.3f pitch %.3f" $m6_width $m6_pitch]
puts $handle [format "m7_strap_um %.3f pitch %.3f" $m7_width $m7_pitch]
close $handle
puts [exec cat $flow_dir/pdn.txt]

write_checkpoint 2_pdn
