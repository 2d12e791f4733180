# Run by sta with CORNER, FLOW_DIR, SAMPLE_INPUTS and SAMPLE_OUTPUTS, and with
# either MODEL and WRAPPER (the Liberty view in a one-instance wrapper) or
# NETLIST and SPEF (the flat block). Run by openroad with ODB, SDC_FILES,
# SDC_VARS and SDC_OUT, it writes back one mode's constraints instead.

# flow/setup.tcl is written for openroad, so sta gets its two settings here.
if {[info commands read_db] eq ""} {
  proc set_thread_count {count} {}
  proc suppress_message {tool id} { suppress_msg $id }
}
source [file dirname [info script]]/../flow/setup.tcl

# MODE CONSTRAINTS
# As sign-off reads them: on the database, from the project's root, with
# clock_tree_built and the mode's own variables set, and nothing else.
if {[info exists ::env(SDC_FILES)]} {
  read_db $::env(ODB)
  set ::clock_tree_built 1
  foreach name $::env(SDC_VARS) {
    set ::$name $::env($name)
  }
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
  write_sdc -no_timestamp $::env(SDC_OUT)
  foreach port [get_ports *] {
    puts "CASE [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]"
  }
  puts "CONSTRAINTS READ"
  exit
}

if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design pims_receipt
} else {
  read_verilog $::env(NETLIST)
  link_design pims
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# The same in both sessions. The model is built without derates, uncertainty
# or port delays, so none are set here, and every figure is taken against a
# zero port delay. Its arcs hold the clock insertion, which sta takes out again
# under an ideal clock, so both sessions propagate the clocks.
set periods {clk 1250 mc_clk 5000}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Sampled ports, with the driving cell and load of pims_func.sdc
proc port_clock {name} {
  return [expr {[string match mc_* $name] ? "mc_clk" : "clk"}]
}

foreach name $::env(SAMPLE_INPUTS) {
  set_input_delay 0 -clock [port_clock $name] [get_ports $name]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $name]
}
foreach name $::env(SAMPLE_OUTPUTS) {
  set_output_delay 0 -clock [port_clock $name] [get_ports $name]
  set_load 5 [get_ports $name]
}

# FIGURES
# Setup and hold as the block presents them at an input, and the
# clock-to-output delay, each from the worst slack of the port.
proc worst_slack {direction name delay} {
  set worst ""
  foreach path_end [find_timing_paths $direction [get_ports $name] -path_delay $delay -group_path_count 20] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {kind name value} {
  puts [format "FIGURE %s %s %s" $kind $name [expr {$value eq "" ? "none" : [format %.2f $value]}]]
}

foreach name $::env(SAMPLE_INPUTS) {
  set period [dict get $periods [port_clock $name]]
  set setup [worst_slack -from $name max]
  set hold [worst_slack -from $name min]
  figure setup $name [expr {$setup eq "" ? "" : $period - $setup}]
  figure hold $name [expr {$hold eq "" ? "" : -$hold}]
}
foreach name $::env(SAMPLE_OUTPUTS) {
  set period [dict get $periods [port_clock $name]]
  set slack [worst_slack -to $name max]
  figure clock_to_output $name [expr {$slack eq "" ? "" : $period - $slack}]
}
