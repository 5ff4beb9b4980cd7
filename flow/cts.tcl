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

# nominal arrival of a clock pin at each corner, the middle of its early and late arrivals
proc corner_arrivals {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend times [lindex [$path tag] 1] [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {corner values} $times {expr {([lindex $values 0] + [lindex $values end]) / 2}}]
}

proc corner_means {iterms} {
  set sums {}
  foreach iterm $iterms {
    dict for {corner time} [corner_arrivals $iterm] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums {mean $values}]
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

# late branches shortened
# The builder delays some gated branches with chains of its own buffers and still brings their registers
# in up to 50 ps after the others (the output stream's port registers in one build), and the balancing
# below only delays early groups. A builder delay buffer whose every register comes more than 15 ps after
# a high quantile of the groups is taken out, the deepest first, and the balancing adds back what a group
# then lacks.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$output eq "NULL" || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc cells_below {net} {
  set cells {}
  if {$net eq "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {GCLK Y} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL"} {
        lappend cells [$inst getName] {*}[cells_below [$output getNet]]
        break
      }
    }
  }
  return $cells
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc leaf_target {} {
  set groups {}
  foreach iterm [clock_pins clk] {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL"} {
      dict lappend groups [[$driver getInst] getName] $iterm
    }
  }
  set means [lsort -real [lmap {driver iterms} $groups {mean [lmap iterm $iterms {arrival $iterm}]}]]
  return [lindex $means [expr {int(0.9 * [llength $means])}]]
}

set bypassed 0
for {set round 0} {$round < 4} {incr round} {
  update_timing
  set late_bound [expr {[leaf_target] + 15.0}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^delaybuf_[0-9]+_clk$} [$inst getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $sinks] && [tcl::mathfunc::min {*}[lmap iterm $sinks {arrival $iterm}]] > $late_bound} {
      dict set candidates [$inst getName] $sinks
    }
  }
  set deepest {}
  dict for {name sinks} $candidates {
    set below [cells_below [[[$block findInst $name] findITerm Y] getNet]]
    if {![llength [lmap other [dict keys $candidates] {expr {$other in $below ? $other : [continue]}}]]} {
      lappend deepest $name
    }
  }
  foreach name $deepest {
    bypass [$block findInst $name]
  }
  set removed [llength $deepest]
  puts "late branches round $round: $removed builder delay buffers taken out"
  incr bypassed $removed
  if {!$removed} {
    break
  }
}
detailed_placement
puts "late branches: $bypassed builder delay buffers taken out"
report_arrivals clk [clock_pins clk]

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

# Registers that take data straight from an input port aim 10 ps early as well. Their hold is counted
# from the mean arrival with 5% of derate on both clock paths, which cost about three buffers an input
# when the group was delayed up to the target.
proc port_fed_leaves {} {
  set leaves {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "scan_en"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        if {$driver ne "NULL"} {
          dict set leaves [[$driver getInst] getName] 1
        }
      }
    }
  }
  return $leaves
}

update_timing
set means [lsort -real [lmap {driver iterms} [leaf_groups] {mean [lmap iterm $iterms {arrival $iterm}]}]]
set target [lindex $means [expr {int(0.9 * [llength $means])}]]
puts [format "leaf groups %d, target %.1f ps" [llength $means] $target]
set port_offset 10.0
set port_leaves [port_fed_leaves]
puts "leaf groups with input port registers: [dict size $port_leaves]"
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set inserted 0
for {set round 0} {$round < 6} {incr round} {
  set early 0
  foreach {driver iterms} [leaf_groups] {
    set inst [$block findInst $driver]
    if {[string match sram_clock_buffer_* $driver]} {
      set goal [expr {$target - $sram_offset}]
    } elseif {[dict exists $port_leaves $driver]} {
      set goal [expr {$target - $port_offset}]
    } else {
      set goal $target
    }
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

# useful skew at the worst setup endpoints
# The ungated register leaves come out of the builder's tree up to 14 ps above the mean, and they launch
# the array's multiply and the prefix unit's 2^-x argument into gated groups that were balanced up to
# the target from below. A group that captures paths more than 20 ps short gets one more delay buffer
# when every path that it launches keeps twice that buffer's delay and 10 ps more than the captured
# paths, and it is not later than the target, so that it ends no later than groups that the builder
# left late.
proc leaf_driver {pin} {
  return [[[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]
}

set captures {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max -20] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  set pin [sta::find_pin [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set driver [leaf_driver $pin]
  if {![dict exists $captures $driver]} {
    dict set captures $driver [get_property $path slack]
  }
}
set groups [leaf_groups]
set skewed 0
dict for {driver captured} $captures {
  if {![dict exists $groups $driver] || [string match sram_clock_buffer_* $driver] || [dict exists $port_leaves $driver]} {
    continue
  }
  set iterms [dict get $groups $driver]
  if {[mean [lmap iterm $iterms {arrival $iterm}]] > $target} {
    continue
  }
  set pins [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set launched [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1] 0]
  if {$launched ne "" && [get_property $launched slack] < $captured + 50.0} {
    continue
  }
  buffer_ahead [clock_input [$block findInst $driver]] $delay_master clock_delay_$inserted
  incr inserted
  incr skewed
}
puts "useful skew: [dict size $captures] capturing groups under -20 ps, $skewed delayed by one buffer"
detailed_placement
update_timing
report_arrivals sram [lmap sram $srams {$sram findITerm clk}]
report_arrivals clk [clock_pins clk]

# reg_clk delayed to the clk registers that exchange data with it, by a chain spread along the register block
# Buffers a few microns apart keep the chain's wires short and alike, so that its delay holds once routed.
# A chain of BUFx4f, whose delay falls from SS to FF by more than that of clk's tree, came 19 ps earlier
# against clk at FF than at SS, so that either the paths from reg_clk into clk or those the other way
# needed hold at one of the corners. BUFx12f links scale like the tree (0.61 of their SS delay at FF,
# against 0.62 for clk and 0.57 for BUFx4f), and the chain aims at the middle of the two corners.
set crossing {}
foreach {from to side} {clk reg_clk startpoint reg_clk clk endpoint} {
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [sta::find_pin [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      dict set crossing [sta::sta_to_db_pin $clock_pin] 1
    }
  }
}
set crossing [dict keys $crossing]
set crossing_means [corner_means $crossing]
puts [format "clk registers exchanging data with reg_clk: %d, mean %.1f ps at SS, %.1f ps at FF" \
  [llength $crossing] [dict get $crossing_means ss] [dict get $crossing_means ff]]

proc reg_clk_offsets {} {
  global crossing_means
  set means [corner_means [clock_pins reg_clk]]
  return [list [expr {[dict get $means ss] - [dict get $crossing_means ss]}] \
    [expr {[dict get $means ff] - [dict get $crossing_means ff]}]]
}

set root_buffer [[lindex [[[$block findBTerm reg_clk] getNet] getITerms] 0] getInst]
set chain_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] x0 y0
set die [$block getDieArea]
set direction [expr {2 * $y0 > [$die yMin] + [$die yMax] ? -1 : 1}]
set link_master [$db findMaster BUFx12f_ASAP7_75t_L]
set link_ss 17.0
set link_ff 10.0
set chain {}
for {set round 0} {$round < 6} {incr round} {
  lassign [reg_clk_offsets] offset_ss offset_ff
  puts [format "reg_clk chain of %d: %+.1f ps at SS, %+.1f ps at FF from the exchanging registers" \
    [llength $chain] $offset_ss $offset_ff]
  set count [expr {int(round(-($offset_ss + $offset_ff) / ($link_ss + $link_ff)))}]
  if {$count <= 0} {
    break
  }
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $link_master reg_clk_delay_[llength $chain]]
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

  # the delay of a link as measured, for the next round
  lassign [reg_clk_offsets] next_ss next_ff
  set link_ss [expr {($next_ss - $offset_ss) / $count}]
  set link_ff [expr {($next_ff - $offset_ff) / $count}]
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
