set flow_dir $::env(FLOW_DIR)
set platform_dir $flow_dir/platform
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set repo_dir [file normalize [file dirname [info script]]/..]

set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# Up to placement the flow repairs setup at the slow corner only, and the drop
# estimate reads the typical one. From the clock tree on, CORNERS names both
# the slow and the fast corner, each with the SRAM's only (typical) view.
proc corner_libraries {corner} {
  global liberty_dir
  set files {}
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      # The kit lists the FF SIMPLE RVT library under two names.
      lappend files [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend files [glob $liberty_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_*.lib]
  }
  lappend files $liberty_dir/fakeram_256x64.lib
  return $files
}

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

proc read_platform_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_m7.lef
  foreach lef [lsort [glob $platform_dir/lef/cells/*.lef]] {
    read_lef $lef
  }
}

# Names that match nothing are errors here, not warnings, so that a stale constraint stops the flow.
# The flow reads the func constraints with scan_en free. With scan_free 0 a
# mode is read as sign-off reads it, with no variable of the flow set.
proc read_constraints {{sdc_file ""} {scan_free 1}} {
  global repo_dir
  if {$sdc_file eq ""} {
    set sdc_file $repo_dir/constraints/pims_func.sdc
  }
  if {$scan_free} {
    set ::pims_scan_free 1
  } else {
    unset -nocomplain ::pims_scan_free
  }
  foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command ::pims_quiet_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::pims_quiet_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc_file} message]
  foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::pims_quiet_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# The flow times the shift paths in the func constraints, with scan_en free.
# Two kinds of them get a clock relation there that only func has, and
# sign-off's shift mode, which leaves scan_en free, times both at 10 ns.
proc set_flow_exceptions {} {
  # Func gives scan_en into the mc_clk flops one clk period, where shift leaves 7000 ps after its input delay.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks mc_clk]
  # The chain's step from the mc_clk flops through the lockup latch into the clk flops has its hold timed in shift.
  set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks clk]
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/set_rc.tcl
  # The platform's clock wire is 51 ohm/um; the tree is routed on M4 and up, so M5 is the fair estimate.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc write_checkpoint {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

proc report_stage {name} {
  global flow_dir
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $flow_dir/$name.timing.rpt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_design_area
}
