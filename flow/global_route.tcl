source flow/setup.tcl

set ::clock_tree_built 1
load_stage $build/cts.odb
set block [ord::get_db_block]
set_layers_and_cells
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

# Clock sinks' slew at TT, from the global-route estimate
# Sign-off allows 60 ps on every clock pin at TT. The estimate ran about 10% above extraction on the
# slowest sink of the first release candidate (75.6 against 67.7 ps), so 55 ps here leaves room.
set clock_sink_slew_limit 55.0

proc tt_slew {iterm} {
  sta::redirect_string_begin
  report_slews -corner tt [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc clock_sinks {} {
  set sinks {}
  foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend sinks [sta::sta_to_db_pin $pin]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [$inst findITerm clk]
    }
  }
  return $sinks
}

proc report_clock_sink_slew {name} {
  global reports clock_sink_slew_limit
  set worst 0.0
  set over {}
  foreach iterm [clock_sinks] {
    set slew [tt_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {$slew > $clock_sink_slew_limit} {
      lappend over [format "%s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    }
  }
  set report [open $reports/${name}_clock_slew.txt w]
  puts $report [format "clock sinks at TT: worst %.1f ps at %s, %d over %.0f ps" $worst $worst_pin \
    [llength $over] $clock_sink_slew_limit]
  puts $report [join $over \n]
  close $report
  puts [format "%s: clock sink slew at TT worst %.1f ps at %s, %d over %.0f ps" $name $worst $worst_pin \
    [llength $over] $clock_sink_slew_limit]
}

# Clock leaves whose wire slows a sink past the limit get a second driver
# The slowest sink of the first release candidate (67.7 ps at TT) hung on a leaf of five registers spread
# over 74 by 67 um. The leaf's sinks are parted in two groups by position (two-means, from the two sinks
# farthest apart); the driver moves to the centre of the group nearer to it and a copy of the driver, fed
# from the same net, takes the other group at its centre. The depth of the tree stays the same and only
# the leaf wires are shortened.
proc two_groups {entries} {
  set best -1
  foreach a $entries {
    foreach b $entries {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach entry $entries {
      lassign $entry iterm x y
      set distances [lmap centre $centres {
        expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
      }]
      set k [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $k [concat [lindex $groups $k] [list $entry]]
    }
    set centres [lmap group $groups {
      if {![llength $group]} {
        error "two_groups: an empty group"
      }
      list [expr {int([tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / [llength $group])}] \
        [expr {int([tcl::mathop::+ {*}[lmap e $group {lindex $e 2}]] / [llength $group])}]
    }]
  }
  return [list $groups $centres]
}

proc split_slow_clock_leaves {round} {
  global clock_sink_slew_limit dbu
  set block [ord::get_db_block]
  set leaves {}
  foreach iterm [clock_sinks] {
    if {[tt_slew $iterm] > $clock_sink_slew_limit} {
      dict set leaves [[$iterm getNet] getName] 1
    }
  }
  set index 0
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock leaf $name: not split ([llength $sinks] sinks, driver\
        [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}])"
      continue
    }
    lassign [two_groups $sinks] groups centres
    lassign [$driver getLocation] x0 y0
    set distances [lmap centre $centres {
      expr {abs($x0 - [lindex $centre 0]) + abs($y0 - [lindex $centre 1])}
    }]
    set near [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    set far [expr {1 - $near}]
    $driver setLocation {*}[lindex $centres $near]
    set clone [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_${round}_$index]
    set output [odb::dbNet_create $block clock_leaf_split_net_${round}_$index]
    $output setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $output
    foreach entry [lindex $groups $far] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    $clone setLocation {*}[lindex $centres $far]
    $clone setPlacementStatus PLACED
    puts [format "clock leaf %s: %d sinks kept at (%.1f, %.1f), %d to %s at (%.1f, %.1f)" $name \
      [llength [lindex $groups $near]] [expr {[lindex $centres $near 0] / double($dbu)}] \
      [expr {[lindex $centres $near 1] / double($dbu)}] [llength [lindex $groups $far]] [$clone getName] \
      [expr {[lindex $centres $far 0] / double($dbu)}] [expr {[lindex $centres $far 1] / double($dbu)}]]
    incr index
  }
  puts "clock leaves split in round $round: $index"
  return $index
}

# High-fanout nets get a second driver
# The global-route estimate gave the far loads of place17146's net (121 loads) about 250 ps, while
# extraction of the routed wires gave 367 ps at SS and 394 ps at FF, over the 320 ps limit, against a
# median ratio near 1 for ordinary nets (Sign-off of the first release candidate). Buffering every net at
# a fanout of 64 with repair_design put a stage into 53 nets, several on the PE array's column paths, and
# global route ended 26.5 ps short of setup. A combinational driver is copied instead, as the clock
# leaves are, so the depth of every path stays the same. Register drivers keep their nets.
set fanout_limit 64

proc splittable_driver {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
    return NULL
  }
  set master [$driver getMaster]
  if {[$master isSequential]} {
    return NULL
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    return NULL
  }
  return $driver
}

proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]}
  }
}

proc split_driver {net driver name label move_driver} {
  global dbu
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [two_groups $sinks] groups centres
  lassign [$driver getLocation] x0 y0
  set distances [lmap centre $centres {
    expr {abs($x0 - [lindex $centre 0]) + abs($y0 - [lindex $centre 1])}
  }]
  set near [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
  set far [expr {1 - $near}]
  if {$move_driver} {
    $driver setLocation {*}[lindex $centres $near]
  }
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $output
    }
  }
  foreach entry [lindex $groups $far] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  $clone setLocation {*}[lindex $centres $far]
  $clone setPlacementStatus PLACED
  puts [format "%s split %s (%s): %d loads kept at (%.1f, %.1f), %d to %s at (%.1f, %.1f)" $label \
    [$net getName] [[$driver getMaster] getName] [llength [lindex $groups $near]] \
    [expr {[lindex $centres $near 0] / double($dbu)}] [expr {[lindex $centres $near 1] / double($dbu)}] \
    [llength [lindex $groups $far]] [$clone getName] [expr {[lindex $centres $far 0] / double($dbu)}] \
    [expr {[lindex $centres $far 1] / double($dbu)}]]
}

proc split_high_fanout_nets {round} {
  global fanout_limit
  set index 0
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getITermCount] <= $fanout_limit + 1} {
      continue
    }
    set driver [splittable_driver $net]
    if {$driver eq "NULL"} {
      if {[$net getSigType] eq "SIGNAL" && ![llength [clock_loads $net]]} {
        lappend kept "[$net getName] [expr {[$net getITermCount] - 1}]"
      }
      continue
    }
    split_driver $net $driver fanout_split_${round}_$index fanout 1
    incr index
  }
  puts "fanout split round $round: $index nets split, [llength $kept] data nets over $fanout_limit loads\
    kept: [join $kept {, }]"
  return $index
}

# Nets whose loads see more than 250 ps in the routed estimate are split in the same way after the
# repairs, with the driver left in place, and setup and hold are repaired again. After the first
# repairs 2 nets were over the 320 ps limit and 47 over 250 ps, and extraction read the slowest net of
# the first release candidate 45% above its estimate.
set slew_split_limit 250

proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc split_slow_nets {} {
  global slew_split_limit
  set nets {}
  foreach iterm [slow_pins $slew_split_limit] {
    dict set nets [$iterm getNet] 1
  }
  set index 0
  set kept {}
  foreach net [dict keys $nets] {
    set driver [splittable_driver $net]
    if {$driver eq "NULL" || [$net getITermCount] < 3} {
      lappend kept [$net getName]
      continue
    }
    split_driver $net $driver slew_split_$index slew 0
    incr index
  }
  puts "slew split: [dict size $nets] nets over $slew_split_limit ps, $index split, kept: [join $kept {, }]"
  return $index
}

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair with routed parasitics, at every corner
# Hold keeps 10 ps in hand, which the routed database's own repair then trims against extracted parasitics.
# An incremental route reroutes only the nets that a repair touched, around all the others, and on one
# placement the route after the first repair ended with overflow (GRT-0116) that the later rounds
# cleared. Only the last incremental route must end without overflow; a full route of the repaired
# cells in its place cost 15 ps of setup against the repairs' own estimate.
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# The estimate is read from routed wires, so each round of leaf splits is routed before the next is judged.
# The fanout splits go with the first round, since the estimator stops on edits made between
# repair_design's own incremental route calls (EST-0104).
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set split [split_slow_clock_leaves $round]
  if {$round == 0} {
    for {set fanout_round 0} {$fanout_round < 3} {incr fanout_round} {
      set fanout_split [split_high_fanout_nets $fanout_round]
      if {!$fanout_split} {
        break
      }
      incr split $fanout_split
    }
  }
  if {$split} {
    detailed_placement
  }
  global_route -end_incremental -allow_congestion

  # the placement estimate clears the nets that the edits marked, which the routed one leaves (EST-0104)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {!$split} {
    break
  }
}
report_clock_sink_slew global_route_split

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 50 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing

global_route -start_incremental
set split [split_slow_nets]
if {$split} {
  detailed_placement
}
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing

# Slew at global route is held 12% under the limit, because a long wire extracts about 7% slower than
# its estimate, and what is left over 320 ps after routing has only the routed database's Vt swaps.
global_route -start_incremental
repair_design -slew_margin 12
repair_timing -setup -repair_tns 50 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

repair_antennas -iterations 5
check_antennas

estimate_parasitics -global_routing
puts "global_route: [llength [slow_pins 282]] pins over 282 ps, [llength [slow_pins 300]] over 300 ps at SS"
report_clock_sink_slew global_route
check_constrained global_route
report_stage global_route
write_stage global_route
