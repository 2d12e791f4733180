# Run by openroad with ODB (the clock-tree database), SDC, PLATFORM_DIR and
# optionally SPEF and CORNER (SS, TT or FF; SS if unset); clock latency and
# skew at that corner, reported only.
foreach name {ODB SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CLOCK TREE FAIL: $name '[expr {[info exists ::env($name)] ? $::env($name) : {}}]' is missing"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "CLOCK TREE FAIL: parasitics '$spef' are missing"
  exit 1
}

# LIBRARIES
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  puts "CLOCK TREE FAIL: unknown corner '$corner'"
  exit 1
}
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    # The kit lists the FF SIMPLE RVT library under two names.
    read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $liberty_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_*.lib]
}
read_liberty $liberty_dir/fakeram_256x64.lib

# DESIGN
read_db $::env(ODB)
set block [ord::get_db_block]

# A database without a tree has the clock port driving the sinks directly,
# and its skew would mean nothing.
foreach port {clk mc_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks > 32} {
    puts "CLOCK TREE FAIL: $port drives $sinks pins directly, so $::env(ODB) holds no clock tree"
    exit 1
  }
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(PLATFORM_DIR)/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics, corner $corner"

# LATENCY AND SKEW
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Registers and SRAMs are reported apart: the SRAMs are clocked ahead of
# their writers on purpose.
foreach clock {clk mc_clk} {
  set latencies {}
  set macro_latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_latencies $arrival
    } else {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    puts "CLOCK TREE FAIL: no register clock pin of $clock has an arrival"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
  puts [format "%s: %d register clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" $clock [llength $latencies] $low $high $mean]
  puts [format "FIGURE clock_%s_%s_insertion_max_ps %.1f" $clock $corner $high]
  puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $clock $corner [expr {$high - $low}]]
  if {[llength $macro_latencies] > 0} {
    set macro_low [tcl::mathfunc::min {*}$macro_latencies]
    set macro_high [tcl::mathfunc::max {*}$macro_latencies]
    set macro_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$macro_latencies]] / [llength $macro_latencies]}]
    puts [format "%s: %d SRAM clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" $clock [llength $macro_latencies] \
      $macro_low $macro_high $macro_mean]
    puts [format "FIGURE clock_%s_%s_sram_lead_ps %.1f" $clock $corner [expr {$mean - $macro_mean}]]
  }
}
puts "CLOCK TREE PASS: reported, limits are sign-off's"
