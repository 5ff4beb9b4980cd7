source flow/setup.tcl

load_stage $build/place.odb
set block [ord::get_db_block]
set_layers_and_cells
estimate_parasitics -placement

# arrival statistics of a set of clock pins
proc report_arrivals {name pins} {
  set count 0
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {!$count} {
      set earliest $arrival
      set latest $arrival
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$count ? $total / $count : 0.0}]
  puts [format "arrival %-8s %5d pins  earliest %6.1f  latest %6.1f  mean %6.1f ps" $name $count $earliest $latest $mean]
  return $mean
}

proc report_clock_tree {name} {
  global reports
  report_wns > /dev/null
  set srams [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
  set report [open $reports/${name}_clock_tree.txt w]
  foreach {group pins} [list clk [all_registers -clock clk -clock_pins] reg_clk [all_registers -clock reg_clk -clock_pins] sram $srams] {
    set mean [report_arrivals $group $pins]
    puts $report [format "%s %.1f" $group $mean]
  }
  close $report
  report_clock_skew > $reports/${name}_skew.txt
  report_clock_latency >> $reports/${name}_skew.txt
}

# one tree for gates, flops and SRAMs
# The builder puts the clock gates and the SRAMs on its macro tree and hangs the ungated flops' tree
# behind a chain of delay buffers that matches the macro tree's insertion delay. The SRAMs stay there,
# because on the nearest flop leaf the north row's clock pins get about 100 um of leaf wire.
clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers behind each clock gate, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# early gated branches delayed to the mean insertion delay
# Level balancing leaves some branches behind clock gates up to 50 ps ahead of the core clock's mean,
# which costs the paths from free flops into the PE rows most. Buffers go in ahead of each early gate.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
    lappend flops $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  report_wns > /dev/null
  set target [mean_arrival $flops]
  set early 0
  foreach {gate sinks} $gates {
    if {[mean_arrival $sinks] > $target - 10} {
      continue
    }
    lassign [$gate getLocation] x y
    insert_buffer -load_pins [sta::find_pin [$gate getName]/CLK] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name clock_gate_delay_$inserted -net_name clock_gate_delay_net_$inserted \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
    incr early
  }
  puts [format "gate balance round %d  flops %.1f ps  early gates %d" $round $target $early]
  if {!$early} {
    break
  }
}
puts "clock gates delayed by $inserted buffers"

# reg_clk delayed to the core clock's insertion delay
# The register clock reaches its 75 flops after about 90 ps and the core clock its flops after about
# 450, so buffers go in ahead of the register tree until the two agree at the registers.
report_wns > /dev/null
set target [report_arrivals clk [all_registers -clock clk -clock_pins]]
set root [[$block findBTerm reg_clk] getNet]
set first_load [lindex [$root getITerms] 0]
lassign [[$first_load getInst] getLocation] x y
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  report_wns > /dev/null
  set mean [report_arrivals reg_clk [all_registers -clock reg_clk -clock_pins]]
  if {$mean > $target - 12} {
    break
  }
  insert_buffer -net [$root getName] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name reg_clk_delay_$step -net_name reg_clk_delayed
  set buffer [[lindex [$root getITerms] 0] getInst]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "reg_clk delayed by $step buffers"
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree
report_tns
report_wns
report_worst_slack -min

# setup first, then hold at FF with a little margin
repair_timing -setup -repair_tns 50 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained cts
report_clock_tree cts
report_stage cts
write_stage cts
