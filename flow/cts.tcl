source flow/setup.tcl

load_stage $build/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_layers_and_cells
estimate_parasitics -placement

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_pins {clock} {
  return [lmap pin [all_registers -clock $clock -clock_pins] {sta::sta_to_db_pin $pin}]
}

proc report_arrivals {name iterms} {
  set values [lmap iterm $iterms {arrival $iterm}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "arrival %-8s %5d pins  %6.1f to %6.1f ps  mean %6.1f  spread %5.1f" $name [llength $values] \
    $low $high [mean $values] [expr {$high - $low}]]
  return [mean $values]
}

proc report_clock_tree {name} {
  global reports srams
  update_timing
  set report [open $reports/${name}_clock_tree.txt w]
  foreach {group iterms} [list clk [clock_pins clk] reg_clk [clock_pins reg_clk] sram [lmap sram $srams {$sram findITerm clk}]] {
    puts $report [format "%s %.1f" $group [report_arrivals $group $iterms]]
  }
  close $report
  report_clock_skew > $reports/${name}_skew.txt
  report_clock_latency >> $reports/${name}_skew.txt
}

proc update_timing {} {
  estimate_parasitics -placement
  report_wns > /dev/null
}

# a buffer between a net and one of its loads, placed at the load
proc buffer_ahead {iterm master name} {
  global block
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SRAM clock pins off the tree
# The builder would put them on its macro tree with the clock gates, where their arrivals spread over
# 100 ps. They get a branch of their own once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# clock gates at their registers, split where the registers spread
proc gate_loads {gate} {
  return [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
}

set split_distance [expr {60 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
while {[llength $gates]} {
  set gates [lassign $gates gate]
  set loads [gate_loads $gate]
  set xs [lmap iterm $loads {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [center [$iterm getInst]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] >= 16 && max($width, $height) > $split_distance} {
    set axis [expr {$width > $height ? 0 : 1}]
    set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [center [$iterm getInst]] $axis] $iterm}]]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$clones]
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_split$clones]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach entry [lrange $ordered [expr {[llength $ordered] / 2}] end] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    incr clones
    lappend gates $gate $clone
    continue
  }
  $gate setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $gate setPlacementStatus PLACED
}
puts "clock gates split $clones times"
detailed_placement

# enables of moved and split gates
estimate_parasitics -placement
repair_design
detailed_placement

clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# root buffers at the clock pins
# The port's driver would otherwise carry the whole wire to the builder's root, about 90 ps at SS.
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
    -buffer_name ${port}_root_buffer -net_name ${port}_root \
    -location [list [expr {[micron [$box xMax]] + 1.0}] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM clock pins on chains of their own from the root
# A load added to the builder's nets would slow every register beneath it, and one wire from the root to
# the far SRAMs would take hundreds of picoseconds, so each SRAM pin gets its own chain of buffers spread
# along an L from the root buffer to the pin. The chain aims early, at about 28 ps a link at SS, and the
# balancing below adds the rest.
update_timing
set flops_mean [report_arrivals clk [clock_pins clk]]
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
set root_arrival [arrival [$root_buffer findITerm Y]]
lassign [$root_buffer getLocation] x0 y0
set sram_offset 10.0
set links [expr {max(1, int(($flops_mean - $sram_offset - $root_arrival - 25.0) / 28.0))}]
set link_master [$db findMaster BUFx4f_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x1 [expr {[$box xMin] - 2 * $dbu}]
  set y1 [$box yMin]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set previous $root_net
  for {set link 0} {$link < $links} {incr link} {
    set distance [expr {$length * ($link + 1) / ($links + 1)}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
    }
    set buffer [odb::dbInst_create $block $link_master sram_clock_link_${index}_$link]
    set net [odb::dbNet_create $block sram_clock_link_net_${index}_$link]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x1 $y1
  $buffer setPlacementStatus PLACED
  incr index
}
puts "SRAM clock pins on chains of $links links"
detailed_placement

# leaf groups balanced
# The builder's macro tree gives the clock gates arrivals that only roughly offset their own trees, so the
# registers behind each leaf driver spread over about 70 ps. Every leaf group that comes early against a
# high quantile of the groups gets delay buffers ahead of its driver; SRAM clock pins aim a little earlier,
# which eases the hold of their inputs.
proc leaf_groups {} {
  set groups {}
  foreach iterm [clock_pins clk] {
    dict lappend groups [[[driver_of [$iterm getNet]] getInst] getName] $iterm
  }
  return $groups
}

update_timing
set means [lsort -real [lmap {driver iterms} [leaf_groups] {mean [lmap iterm $iterms {arrival $iterm}]}]]
set target [lindex $means [expr {int(0.9 * [llength $means])}]]
puts [format "leaf groups %d, target %.1f ps" [llength $means] $target]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set early 0
  foreach {driver iterms} [leaf_groups] {
    set inst [$block findInst $driver]
    set goal [expr {[string match sram_clock_buffer_* $driver] ? $target - $sram_offset : $target}]
    set error [expr {[mean [lmap iterm $iterms {arrival $iterm}]] - $goal}]

    if {$error >= -8.0} {
      continue
    }
    # about 20 ps a buffer at SS
    set count [expr {max(1, int(round(-$error / 20.0)))}]
    for {set step 0} {$step < $count} {incr step} {
      buffer_ahead [clock_input $inst] $delay_master clock_delay_$inserted
      incr inserted
    }
    incr early
  }
  puts "balance round $round: $early groups delayed"
  if {!$early} {
    break
  }
  detailed_placement
  update_timing
}
puts "leaf groups balanced with $inserted delay buffers"
report_arrivals sram [lmap sram $srams {$sram findITerm clk}]
set clk_mean [report_arrivals clk [clock_pins clk]]

# reg_clk delayed to the core clock's mean, by a chain spread along the register block
# Buffers a few microns apart keep the chain's wires short and alike, so that its delay holds once routed.
# It aims a little early, since routed wires come out slower than the placement estimate.
set reg_offset 8.0
set root_buffer [[lindex [[[$block findBTerm reg_clk] getNet] getITerms] 0] getInst]
set chain_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] x0 y0
set die [$block getDieArea]
set direction [expr {2 * $y0 > [$die yMin] + [$die yMax] ? -1 : 1}]
set chain {}
for {set round 0} {$round < 6} {incr round} {
  set shortfall [expr {$clk_mean - $reg_offset - [report_arrivals reg_clk [clock_pins reg_clk]]}]
  if {$shortfall < 10.0} {
    break
  }
  for {set step 0} {$step < max(1, int($shortfall / 20.0))} {incr step} {
    set buffer [odb::dbInst_create $block $delay_master reg_clk_delay_[llength $chain]]
    set net [odb::dbNet_create $block reg_clk_delay_net_[llength $chain]]
    $net setSigType CLOCK
    foreach iterm [lmap iterm [$chain_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
    set chain [linsert $chain 0 $buffer]
  }

  # from the root buffer eastwards on a 5 um pitch, in rows of four that turn towards the middle
  set index 0
  foreach link $chain {
    set row [expr {$index / 4}]
    set column [expr {$row % 2 ? 3 - $index % 4 : $index % 4}]
    $link setLocation [expr {$x0 + (3 + 5 * $column) * $dbu}] [expr {$y0 + $direction * 5 * $row * $dbu}]
    $link setPlacementStatus PLACED
    incr index
  }
  update_timing
}
puts "reg_clk delayed by [llength $chain] buffers"

source flow/scan_reorder.tcl
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
update_timing
report_clock_tree cts_tree
report_tns
report_wns
report_worst_slack -min

# setup first, then hold at every corner with a little margin
repair_timing -setup -repair_tns 50 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained cts
report_clock_tree cts
report_stage cts
write_stage cts
