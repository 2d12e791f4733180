source [file dirname [info script]]/setup.tcl

read_platform_lefs
read_verilog $flow_dir/1_synth.v
link_design pims
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value pitch {offset 0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# AREA BUDGET
# The core is sized for the design after scan insertion: every DFFHQNxN becomes
# the SDFHxN of equal drive, so the growth is known before the swap.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}
# Width is twice the height. Rows are 0.27 um and the M4 pitch is 0.048 um, so
# heights snap to 2.16 um. Sites are 0.054 um and the M5 pitch 0.048 um, so
# macros snap to 0.432 um and widths to twice that, which keeps the centre line
# on the same grid.
set row_height 0.27
set y_grid 2.16
set x_grid 0.432

# The core height is the frozen outline's, and the utilization is what the
# netlist gives in it.
set core_height [snap $::env(CORE_HEIGHT) $y_grid]
if {abs($core_height - $::env(CORE_HEIGHT)) > 1e-6} {
  error "floorplan: core height $::env(CORE_HEIGHT) um is off the 2.16 um grid"
}
set core_width [snap [expr {2.0 * $core_height}] [expr {2 * $x_grid}]]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set centre [expr {$die_width / 2.0}]

puts [format "floorplan: cells %.1f um2 + scan %.1f um2 (%d flops) + macros %.1f um2 at %.0f%%" \
  $cell_area $scan_growth $flops $macro_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# MACROS
# Per half, from west: staging lanes 0 and 1 as a pair facing one channel, then
# lanes 2 and 3, then the kernel SRAM with its pins towards the centre line.
# Half 0 of the staging takes the south row and half 1 the north row. The east
# half is the mirror image, so MY and R0 swap there. Backs of macros abut, and
# every channel with pins in it is at least 14 um wide, since narrower rows
# beside a macro get no taps.
set ram_width 16.72
set ram_height 42.0
set ram_slot 17.28                      ;# width rounded up to the 0.432 um grid
set ram_row 43.2                        ;# height rounded up to the 2.16 um grid
set halo 2.0
set centre_channel 14.0
set room [expr {($centre - $core_lx - 5 * $ram_slot - $centre_channel / 2.0) / 2.0}]
set channel [expr {floor(min($::env(MACRO_CHANNEL), $room) / 0.432) * 0.432}]
if {$channel < 14.0} {
  error "floorplan: the staging channels would be $channel um wide"
}
set array_width [expr {4 * $ram_slot + 2 * $channel}]
set array_height [expr {2 * $ram_row}]

# The front-end and output bands share what the array leaves, the output band
# taking the larger part because it holds the operand, ECC and TSV registers.
set bands [expr {$core_height - $array_height}]
set front_band [snap [expr {0.45 * $bands}] $y_grid]
set array_y [expr {$core_ly + $front_band}]

# Macros are found by master and by the RTL path of the instance; the netlist
# escapes the brackets of generate blocks.
proc place_ram {path x y orientation} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[string map {\\ {}} [$inst getName]] eq $path} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] fakeram_256x64 macros named $path"
  }
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation
  [lindex $found 0] setPlacementStatus FIRM
}

# x of a macro on the west half and of its mirror image on the east half
proc mirror_x {x} {
  return [snap [expr {$::die_width - $x - $::ram_width}] $::x_grid]
}

set lane_x {}
set x $core_lx
foreach lane {0 1 2 3} {
  lappend lane_x $x
  set x [expr {$x + $ram_slot + ($lane % 2 == 0 ? $channel : 0)}]
}
set kernel_x [snap [expr {$core_lx + $array_width}] $x_grid]

foreach pc {0 1} {
  foreach half {0 1} {
    set y [expr {$array_y + $half * $ram_row}]
    foreach lane {0 1 2 3} {
      set x [snap [lindex $lane_x $lane] $x_grid]
      set facing_east [expr {$lane % 2 == 0}]
      if {$pc == 1} {
        set x [mirror_x $x]
        set facing_east [expr {!$facing_east}]
      }
      place_ram "u_pc$pc.u_staging.u_half\[$half\].u_lane\[$lane\].u_sram.u_ram" \
        $x $y [expr {$facing_east ? "MY" : "R0"}]
    }
  }
  set y [snap $array_y $y_grid]
  if {$pc == 0} {
    place_ram u_pc0.u_sequencer.u_kernel_ram.u_ram $kernel_x $y MY
  } else {
    place_ram u_pc1.u_sequencer.u_kernel_ram.u_ram [mirror_x $kernel_x] $y R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}

# KEEP-OUTS
# Rows are cut back by the halo, and a hard blockage of the same size keeps
# buffers added later out of it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]] \
    -inst [$inst getName]
}

# TAPS
# Endcaps at both ends of every row and taps every 20 um in between keep each
# cell within the kit's 30 um of a tap on both wells.
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins are placed from the data flow: the operand and write-data lanes of each
# staging pair sit over and under that pair's channel, the command fields over
# and under the centre column, clk and rst_n on the centre line.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bits {base from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$base\[$i\]"
  }
  return $names
}

# Spread pins evenly along one edge between two coordinates, on the track grid.
proc place_edge {names edge from to} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -pin_size {0.024 0.48} \
                -location [list [snap $along 0.048 0.012] [expr {$::die_height - 0.24}]] }
      south { place_pin -pin_name $name -layer M5 -pin_size {0.024 0.48} \
                -location [list [snap $along 0.048 0.012] 0.24] }
      west  { place_pin -pin_name $name -layer M4 -pin_size {0.48 0.024} \
                -location [list 0.24 [snap $along 0.048 0.012]] }
    }
    incr index
  }
}

# x span of a staging pair, and of the centre column, on each half
proc half_span {pc from to} {
  if {$pc == 0} {
    return [list $from $to]
  }
  return [list [expr {$::die_width - $to}] [expr {$::die_width - $from}]]
}

set pair_a [list $core_lx [expr {$core_lx + 2 * $ram_slot + $channel}]]
set pair_b [list [lindex $pair_a 1] [expr {$core_lx + $array_width}]]
set column [list [lindex $pair_b 1] [expr {$centre - 3.0}]]

foreach pc {0 1} {
  set tsv tsv_pc$pc
  set cc cc_pc$pc
  set lanes_a {}
  set lanes_b {}
  foreach lane {0 1} {
    lappend lanes_a {*}[bits ${tsv}_opnd [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend lanes_a {*}[bits ${tsv}_opnd [expr {256 + 8 * $lane}] [expr {256 + 8 * $lane + 7}]]
  }
  foreach lane {2 3} {
    lappend lanes_b {*}[bits ${tsv}_opnd [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend lanes_b {*}[bits ${tsv}_opnd [expr {256 + 8 * $lane}] [expr {256 + 8 * $lane + 7}]]
  }
  set command {}
  foreach field {valid own cmd uop bank_mask row col opnd_valid} {
    lappend command {*}[ports ${tsv}_$field*]
  }
  place_edge $lanes_a north {*}[half_span $pc {*}$pair_a]
  place_edge $lanes_b north {*}[half_span $pc {*}$pair_b]
  place_edge $command north {*}[half_span $pc {*}$column]

  place_edge [concat [bits ${cc}_wdata 0 127]] south {*}[half_span $pc {*}$pair_a]
  place_edge [concat [bits ${cc}_wdata 128 255]] south {*}[half_span $pc {*}$pair_b]
  set command [ports ${cc}_wdata_valid]
  foreach field {cmd_valid cmd_op cmd_bank cmd_row cmd_col} {
    lappend command {*}[ports ${cc}_$field*]
  }
  place_edge $command south {*}[half_span $pc {*}$column]
}

place_edge {rst_n clk} south [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# West edge, from the south: the register port next to its logic in the
# south-west corner, then the power credits, then scan.
set register_port [concat mc_clk mc_rst_n mc_req mc_we [ports mc_addr*] [ports mc_wdata*] mc_ack [ports mc_rdata*]]
set register_top [expr {$core_ly + 0.384 * [llength $register_port]}]
place_edge $register_port west $core_ly $register_top
place_edge [ports pm_credit*] west $register_top [expr {$register_top + 2.0}]
set scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
place_edge $scan west [expr {$register_top + 4.0}] $core_uy

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# REPORT
set std_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core_um2 [expr {$core_width * $core_height}]
set handle [open $flow_dir/floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "cell_area_um2 %.1f" $std_area]
puts $handle [format "tap_area_um2 %.1f" $tap_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "scan_growth_um2 %.1f" $scan_growth]
puts $handle [format "utilization_pct %.2f" [expr {100 * ($std_area + $macro_area) / $core_um2}]]
puts $handle [format "utilization_with_taps_pct %.2f" [expr {100 * ($std_area + $tap_area + $macro_area) / $core_um2}]]
puts $handle [format "channel_um %.2f" $channel]
puts $handle [format "halo_um %.2f" $halo]
close $handle
puts [exec cat $flow_dir/floorplan.txt]

write_checkpoint 2_floorplan
