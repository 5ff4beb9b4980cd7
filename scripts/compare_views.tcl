source flow/setup.tcl

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set compare $::env(COMPARE_DIR)
set ports_file $compare/ports_$corner.txt

switch $::env(SIDE) {
  block {
    define_corners $corner
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_RVT_LIBS)] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
    read_db $build/final.odb
    read_spef -corner $corner $build/final.spef

    set file [open $ports_file w]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      puts $file "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
    close $file
  }

  margins {
    # worst slack at each group of ports under the block's own constraints of one mode
    define_corners $corner
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_RVT_LIBS)] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
    read_db $build/final.odb
    read_spef -corner $corner $build/final.spef
    set ::clock_tree_built 1
    read_constraints constraints/$::env(MODE).sdc
    set_propagated_clock [all_clocks]

    set groups {
      s_axis_inputs {in {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}}
      s_axis_tready {out s_axis_tready}
      m_axis_outputs {out {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}}
      m_axis_tready {in m_axis_tready}
      s_axil_inputs {in {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}}
      s_axil_outputs {out {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
        s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}}
      scan_in {in scan_in[*]}
      scan_out {out scan_out[*]}
    }
    set figures $compare/margins_$::env(MODE)_$corner.txt
    set file [open $figures.tmp w]
    dict for {group value} $groups {
      lassign $value direction patterns
      set ports [get_ports $patterns]
      foreach check {max min} {
        set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
        set ends [find_timing_paths $from_to $ports -path_delay $check -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
          error "no path at $group"
        }
        set end [lindex $ends 0]
        puts $file [format "%s %s %.1f %s %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
          [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }

    # port paths through an SRAM, whose view is typical only
    set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
    set through [concat [find_timing_paths -from [all_inputs] -through $macro_pins] \
      [find_timing_paths -through $macro_pins -to [all_outputs]]]
    puts $file "macro_paths [llength $through]"
    close $file
    file rename -force $figures.tmp $figures
    exit
  }

  model {
    # the view's cell in a wrapper whose ports carry the block's names, so that one set of
    # constraints serves both sides
    read_lef $::env(TECH_LEF)
    read_lef $views/$::env(DESIGN).lef
    read_liberty -max $views/$::env(DESIGN)_$corner.lib
    read_liberty -min $views/$::env(DESIGN)_${corner}_min.lib

    set buses {}
    set file [open $ports_file]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line name direction
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        if {![dict exists $buses $base] || [lindex [dict get $buses $base] 1] < $index} {
          dict set buses $base [list $direction $index]
        }
      } else {
        dict set buses $name [list $direction ""]
      }
    }
    close $file
    set declarations {}
    set connections {}
    dict for {name value} $buses {
      lassign $value direction msb
      set range [expr {$msb eq "" ? "" : "\[$msb:0\] "}]
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
    set file [open $compare/wrapper_$corner.v w]
    puts $file "module views_top ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $::env(DESIGN) block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $compare/wrapper_$corner.v
    link_design views_top
  }

  default {
    error "SIDE must be block, model or margins"
  }
}

# Both sides are timed as write_timing_model sees the block: ideal clock edges and no drivers at
# the ports, no derates or uncertainty, and every port at 0 ps from its clock.
set file [open $ports_file]
set ports [split [string trim [read $file]] \n]
close $file

create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 1886 -waveform {0 943} [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The resets' arcs come from the maximum delay on their paths, which this frame leaves out, and
# scan_en is constant in this mode.
set skipped {clk reg_clk rst_n reg_rst_n scan_en}
set compared {}
foreach line $ports {
  lassign $line name direction
  if {$name in $skipped} continue
  set clock [expr {[string match s_axil_* $name] ? "reg_clk" : "clk"}]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
    set_load 5 [get_ports $name]
  }
  lappend compared $name $direction
}

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set figures $compare/$::env(SIDE)_$corner.txt
set file [open $figures.tmp w]
foreach {name direction} $compared {
  foreach edge {rise fall} {
    foreach check {max min} {
      if {$direction eq "input"} {
        set slack [worst_slack -${edge}_from [get_ports $name] -path_delay $check]
      } else {
        set slack [worst_slack -${edge}_to [get_ports $name] -path_delay $check]
      }
      puts $file "$name $direction $edge $check $slack"
    }
  }
}
close $file
file rename -force $figures.tmp $figures
puts "compare_views: [expr {[llength $compared] / 2}] ports timed on the $::env(SIDE) side at $corner"
