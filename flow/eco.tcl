source flow/setup.tcl
source flow/rvt.tcl

set ::clock_tree_built 1
read_libraries
read_rvt_libraries {ss tt ff}
read_db $build/detailed_route.odb
read_rvt_cells
set_parasitic_estimates
set block [ord::get_db_block]
set corners [sta::scenes]

# Extraction reorders every wire and drops the router's patches, which then come back as minimum-area
# markers. Each wire is copied to its net's global wire first and restored, without the extracted
# network, once the SPEF is read.
proc extract_routed {name} {
  global block build corners
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $net 1]
      $copy append $wire
      lappend saved $net $copy
    }
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco_$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/eco_$name.spef
  }
  file delete $build/eco_$name.spef

  foreach {net copy} $saved {
    $net destroyParasitics
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
  }
}

proc report_slack {name} {
  global corners
  report_stage $name
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack]
  puts [format "%s: setup ss %.1f ps" $name $setup]
  foreach corner $corners {
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "%s: hold %s %.1f ps" $name $corner $hold]
  }
  puts [format "%s: %d hold endpoints, %d slew and %d capacitance violations" $name \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc pin_boxes {master} {
  set boxes [$master getWidth]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend boxes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $boxes
}

proc route_changed_nets {} {
  global block reports
  set route_log $reports/eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $route_log [list detailed_route \
        -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -output_drc $reports/eco_route_drc.rpt -verbose 1]
    } message]
    if {!$failed} {
      break
    }

    # A pin beside a moved cell can lose its access point while its net keeps its old wire (DRT-1231),
    # so that net is unrouted too and routing starts again.
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins] || $attempt == 3} {
      error "eco: detailed routing stopped: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "eco: unrouting [$net getName] for $pin"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "eco: detailed routing ends with $violations violations"
  }
}

# The port budgets are set against the registers' mean clock arrival when the constraints are read,
# so they are read once the extracted parasitics are in, as sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_routed before
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco_before

# cells before repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

set hold_margin $::env(ECO_HOLD_MARGIN)

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [string map {[ \\[ ] \\]} [lindex $line 0]]
    }
  }
  return $pins
}

proc driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
                -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# slew by a faster Vt
# A net that the router made too slow for its driver gets the driver's faster twin, which keeps the pins.
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach name [lsort -unique [lmap pin [slew_violations] {driver_of $pin}]] {
    if {$name eq ""} {
      continue
    }
    set inst [get_cells $name]
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> base from]} {
      replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_[expr {$from eq "L" ? "SL" : "L"}]] 0]
      incr count
    }
  }
  puts "eco: slew round $round, $count drivers swapped to a faster Vt"
  if {!$count} {
    break
  }
}

# setup by SLVT
# The routed block keeps its pins where they are only if cells change Vt, so setup paths short of
# 2 ps get their L cells swapped to SL and their regular-Vt cells to L, wherever the cell's outputs
# keep the hold margin and 10 ps more.
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 2 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        dict set candidates [get_full_name $inst] $inst
      }
    }
  }

  set count 0
  dict for {name inst} $candidates {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> base from]} {
      continue
    }
    set fast [get_lib_cells -quiet */${base}_ASAP7_75t_[expr {$from eq "L" ? "SL" : "L"}]]
    if {![llength $fast]} {
      continue
    }
    set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
      get_property $pin slack_min
    }]]
    if {$hold >= $hold_margin + 10} {
      replace_cell $inst [lindex $fast 0]
      incr count
    }
  }
  puts "eco: setup round $round, $count of [dict size $candidates] cells on long paths swapped to a faster Vt"
  if {!$count} {
    break
  }
}
report_slack eco_setup_swap

# hold by regular Vt first
# A cell of another Vt has the same pins, so its wires stay. Each round slows every cell on a path
# short of the margin whose outputs keep 30 ps of setup slack. A swap that still costs the block setup,
# or whose slower output breaks a slew limit, is taken back.
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          dict set candidates [get_full_name $inst] $inst
        }
      }
    }
  }

  set count 0
  dict for {name inst} $candidates {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $inst ref_name] -> base]} {
      continue
    }
    set slow [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {![llength $slow]} {
      continue
    }
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
      get_property $pin slack_max
    }]]
    if {$setup >= 30} {
      dict set swapped $name [get_property $inst ref_name]
      replace_cell $inst [lindex $slow 0]
      incr count
    }
  }
  puts "eco: hold round $round, $count of [dict size $candidates] cells on short paths swapped to regular Vt"
  if {!$count} {
    break
  }
}

while {[set worst [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0]] ne ""
       && [get_property $worst slack] < 0} {
  set names {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set reverted 0
  foreach name $names {
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr reverted
    }
  }
  if {!$reverted} {
    break
  }
}
while {[llength [set pins [slew_violations]]]} {
  set reverted 0
  foreach pin $pins {
    set name [driver_of $pin]
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr reverted
    }
  }
  if {!$reverted} {
    break
  }
}
puts "eco: [dict size $swapped] cells swapped to regular Vt"
report_slack eco_vt_swap

# hold by clock skew, again by Vt swap
# Where the data path alone cannot be slowed enough, a clock buffer that only the capturing register's
# branch uses is swapped to SLVT, so that the register is clocked earlier, and one that only the
# launching register's branch uses is swapped to regular Vt. A swap stays only if it shortens the hold
# shortfall of the whole block by 0.5 ps or more and costs no setup. In the shortfall a negative slack
# counts eleven times, so that outright misses are mended first. Cells that clock more than 64 registers
# are left alone, since they move a whole branch and the port budgets with it: swaps of the reg_clk
# chain to SLVT, which serves every register of that clock, once pulled reg_clk 26 ps ahead of clk to
# gain a few picoseconds on a handful of paths.
proc hold_shortfall {} {
  global corners hold_margin
  set total 0.0
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set total [expr {$total + $hold_margin - $slack + 10 * max(0.0, -$slack)}]
    }
  }
  return $total
}

proc worst_setup {} {
  get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack
}

# clock buffers and gates from a register's clock pin back to, not including, the root buffer
proc clock_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend cells [get_full_name $inst]
    set input [expr {[string match ICG* [get_property $inst ref_name]] ? "CLK" : "A"}]
    set pin [get_pins -quiet [get_full_name $inst]/$input]
    if {![llength $pin]} {
      break
    }
  }
  return [lrange $cells 0 end-1]
}

# registers below a clock cell, through buffers, inverters and clock gates
proc clocked_registers {name} {
  set count 0
  set outputs [list [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
  while {[llength $outputs]} {
    set outputs [lassign $outputs net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        lappend outputs [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      } elseif {[incr count] > 64} {
        return $count
      }
    }
  }
  return $count
}

proc swap_vt {name vt} {
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  if {[string match ICG* $old] || ![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $old -> base from] || $from eq $vt} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {![llength $cell]} {
    return ""
  }
  replace_cell $inst [lindex $cell 0]
  return $old
}

set setup_floor [expr {min(0.0, [worst_setup])}]
set shortfall [hold_shortfall]

# Path objects do not survive a change of the netlist, so the clock cells of every short path are
# listed before the first swap.
set trials {}
set shared {}
set checked {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set capture [clock_cells [get_property $path endpoint_clock_pin]]
    set start [get_property [lindex [get_property $path points] 0] pin]
    set launch [expr {[get_property $start is_port] ? {} : [clock_cells $start]}]
    foreach name [concat $capture $launch] {
      if {![dict exists $checked $name]} {
        dict set checked $name 1
        if {[clocked_registers $name] > 64} {
          dict set shared $name 1
        }
      }
    }
    foreach name $capture {
      if {$name ni $launch && ![dict exists $shared $name]} {
        dict set trials $name SL
      }
    }
    foreach name $launch {
      if {$name ni $capture && ![dict exists $trials $name] && ![dict exists $shared $name]} {
        dict set trials $name R
      }
    }
  }
}

set clock_swaps 0
dict for {name vt} $trials {
  if {$shortfall == 0} {
    break
  }
  set old [swap_vt $name $vt]
  if {$old eq ""} {
    continue
  }
  set trial [hold_shortfall]
  if {$trial <= $shortfall - 0.5 && [worst_setup] >= $setup_floor} {
    puts [format "eco: clock cell %s from %s to %s, hold shortfall %.1f to %.1f ps" \
      $name $old [get_property [get_cells $name] ref_name] $shortfall $trial]
    set shortfall $trial
    incr clock_swaps
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
}
puts "eco: $clock_swaps clock cells swapped, [dict size $shared] cells that clock more than 64 registers left alone"
report_slack eco_clock_swap

# clk spread at its registers
# The block's own limit is 60 ps between the earliest and the latest register of clk, at every corner.
# Extraction can widen the spread of the tree by several picoseconds over its estimate, so the leaf
# buffers of registers outside a window of 57 ps around the middle, at SS or at FF, take a faster Vt
# (late registers) or regular Vt (early ones). A swap is kept when it brings registers into the windows
# and costs no setup or hold.
set spread_window 57.0
set spread_corners {ss ff}

# late arrival of every clk register at each of the spread corners
proc clk_arrivals {} {
  global spread_corners
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set corner [lindex [$path tag] 1]
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
        dict set times $corner $time
      }
    }
    $paths finish
    lappend arrivals $pin [lmap corner $spread_corners {dict get $times $corner}]
  }
  return $arrivals
}

proc corner_values {arrivals index} {
  return [lmap {pin times} $arrivals {lindex $times $index}]
}

proc spread_excess {arrivals windows} {
  set excess 0.0
  foreach {pin times} $arrivals {
    foreach arrival $times {low high} $windows {
      set excess [expr {$excess + max(0.0, $arrival - $high) + max(0.0, $low - $arrival)}]
    }
  }
  return $excess
}

proc report_spread {arrivals} {
  global spread_corners
  set text {}
  foreach corner $spread_corners index {0 1} {
    set values [corner_values $arrivals $index]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    lappend text [format "%s %.1f to %.1f ps, spread %.1f ps" $corner $earliest $latest [expr {$latest - $earliest}]]
  }
  return [join $text {; }]
}

set arrivals [clk_arrivals]
set windows {}
foreach index {0 1} {
  set values [corner_values $arrivals $index]
  set low [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values] - $spread_window) / 2.0}]
  lappend windows [list $low [expr {$low + $spread_window}]]
}
puts "eco: clk registers [report_spread $arrivals]"

set trials {}
foreach depth {0 1} {
  foreach {pin times} $arrivals {
    set vt ""
    foreach arrival $times window $windows {
      lassign $window low high
      if {$vt eq "" && $arrival > $high} {
        set vt SL
      } elseif {$vt eq "" && $arrival < $low} {
        set vt R
      }
    }
    if {$vt eq ""} {
      continue
    }
    set name [lindex [clock_cells $pin] $depth]
    if {$name ne "" && ![dict exists $trials $name]} {
      dict set trials $name $vt
    }
  }
}

set flat_windows [concat {*}$windows]
set excess [spread_excess $arrivals $flat_windows]
set spread_swaps 0
dict for {name vt} $trials {
  if {$excess == 0} {
    break
  }
  set old [swap_vt $name $vt]
  if {$old eq ""} {
    continue
  }
  set trial [spread_excess [clk_arrivals] $flat_windows]
  set trial_shortfall [hold_shortfall]
  if {$trial < $excess && [worst_setup] >= $setup_floor && $trial_shortfall <= $shortfall + 0.5} {
    puts [format "eco: clock cell %s from %s to %s, spread excess %.1f to %.1f ps" \
      $name $old [get_property [get_cells $name] ref_name] $excess $trial]
    set excess $trial
    set shortfall $trial_shortfall
    incr spread_swaps
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
}
puts "eco: $spread_swaps clock cells swapped for spread, clk registers [report_spread [clk_arrivals]]"
report_slack eco_clock_spread

# slew, setup and hold still missing
# These add or resize cells, whose wires are then routed again, so each runs only on outright misses.
# Rebuffering reads the global routes, which the routed database holds only in part (RSZ-0074), and
# cloning or pin swaps rewire nets, so setup is repaired by Vt swap and sizing only.
# With ECO_ADD_CELLS at 0 they are left to sign-off instead, because the router then passes over the
# whole die (about three hours on 12 threads here) for a handful of nets.
report_check_types -max_slew -max_capacitance -violators
set_layers_and_cells
global_route -start_incremental
if {$::env(ECO_ADD_CELLS)} {
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design
  }
  if {[worst_setup] < 0} {
    repair_timing -setup -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  if {[sta::endpoint_violation_count min]} {
    repair_timing -hold -hold_margin 0
  }
}

# only new cells and cells with other pins move
# A Vt swap keeps the pins where they were, so such a cell stays locked with its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set master [lindex [dict get $cells $name] 0]
  if {$master eq [$inst getMaster] || [pin_boxes $master] eq [pin_boxes [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep two sites from their neighbours, whose pins would otherwise lose their access points.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    lappend new_cells [get_cells [$inst getName]]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# unroute the nets of new, resized and moved cells
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master x y orient
    if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
        && ($master eq [$inst getMaster] || [pin_boxes $master] eq [pin_boxes [$inst getMaster]])} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $added new cells, [dict size $changed] nets changed, $unrouted wires removed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The router passes over the whole die however few nets changed, so it runs only for changed nets.
if {[dict size $changed]} {
  route_changed_nets
}

# diodes or jumpers, then the nets they touch are routed again
if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
  repair_antennas -iterations 5
  route_changed_nets
  if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
    error "eco: antenna violations remain after repair"
  }
}

extract_routed after
check_constrained eco
report_slack eco
write_stage eco
