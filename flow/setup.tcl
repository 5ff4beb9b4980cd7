set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc read_libraries {} {
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
}

# a constraint that names nothing stops the stage
proc read_constraints {sdc} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::flow_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

proc set_parasitic_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the platform leaves the power layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clock nets are routed on M5, not at the platform's average
  set_wire_rc -clock -layer M5
}

# scan_en stays free in the flow so that shift paths get hold repair
# Its setup is never judged at sign-off, where both modes hold it constant, so the flow leaves it out.
# The same holds for the setup of the scan inputs: the functional mode never selects them, and shift
# runs at 5 ns, so timing them at the core clock's period only strings repair buffers along the chains.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_pins -hierarchical */SI]
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_flow_constraints
  set_parasitic_estimates
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc set_layers_and_cells {} {
  global block
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  if {[odb::dbStringProperty_find $block signal_layers] eq "NULL"} {
    odb::dbStringProperty_create $block signal_layers M2-M7
  }
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

# check_setup must be silent: no unconstrained endpoint, unclocked register or loop
proc check_constrained {name} {
  global reports
  check_setup -verbose > $reports/check_setup_$name.txt
  set report [open $reports/check_setup_$name.txt]
  set text [string trim [read $report]]
  close $report
  if {$text ne ""} {
    puts $text
    error "check_setup at $name is not clean"
  }
}

proc report_stage {name} {
  global reports
  report_tns > $reports/${name}_timing.txt
  report_wns >> $reports/${name}_timing.txt
  foreach clock {clk reg_clk} {
    report_checks -path_delay max -group_path_count 1 -to [all_registers -clock $clock] -corner ss -format full_clock_expanded >> $reports/${name}_timing.txt
  }
  report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $reports/${name}_timing.txt
  report_checks -path_delay min -corner ff -digits 1 >> $reports/${name}_timing.txt
  report_design_area
}
