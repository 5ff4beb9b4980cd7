source flow/setup.tcl
source flow/rvt.tcl
source flow/eco_route.tcl
source flow/eco1_route.tcl

set ::clock_tree_built 1
set eco $::env(ECO_BUILD)
set eco_reports $eco/reports
file mkdir $eco_reports
read_libraries
read_rvt_libraries {ss tt ff}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# names as the database spells them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# cells and wires of the start, for the size of the change
set start_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "eco1: start database has [dict size $start_cells] cells besides fill"

remove_fillers
set_layers_and_cells

# fan-in cones of the patched netlist
set cone_file [open $::env(ECO_CONES)]
set registers {}
set sources {}
set cone_cells {}
while {[gets $cone_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    source { lappend sources [lrange $line 1 end] }
    cell { lappend cone_cells [lrange $line 1 end] }
    default { error "eco1: cone file line not read: $line" }
  }
}
close $cone_file
puts "eco1: [llength $registers] registers, [llength $sources] source nets, [llength $cone_cells] cone cells"

# every net of the patch, by its name in the patched netlist
set nets {}
set touched {}
set net_count 0
proc patch_net {name} {
  global nets block net_count
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "eco1_net_[incr net_count]"]
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# The cone reads release nets through buffers of its own, so that the loads of the release's paths
# change by one buffer input each.
set added {}
set isolated {}
set tie_count 0
foreach entry $sources {
  lassign $entry name kind first second
  switch $kind {
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "eco1: no port $first"
      }
      lappend isolated [$bterm getNet] [patch_net $name]
    }
    cell {
      set inst [$block findInst [db_name $first]]
      if {$inst eq "NULL"} {
        # a new register drives this net, and is made below
        continue
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        error "eco1: $first has no pin $second"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[incr net_count]"]
        $iterm connect $net
      }
      lappend isolated $net [patch_net $name]
    }
    gate {
      # a release gate that the patched netlist also has
      set inst [$block findInst [db_name $first]]
      if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL" || [[$inst findITerm $second] getNet] eq "NULL"} {
        error "eco1: release gate $first/$second is not in the start database"
      }
      lappend isolated [[$inst findITerm $second] getNet] [patch_net $name]
    }
    const {
      set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "eco1_tie_[incr tie_count]"]
      set net [patch_net $name]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      lappend added $tie
    }
    default {
      error "eco1: unknown source kind $kind"
    }
  }
}

# new registers become scan flops, changed ones take their new next state
set new_flops {}
set old_inputs {}
foreach entry $registers {
  lassign $entry name master kind clock_kind clock_source data output
  if {$kind eq "new"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
      error "eco1: new register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    [$flop findITerm D] connect [patch_net $data]
    [$flop findITerm QN] connect [patch_net $output]
    lappend new_flops [list $flop $clock_kind $clock_source]
    lappend added $flop
  } else {
    set flop [$block findInst [db_name $name]]
    if {$flop eq "NULL"} {
      error "eco1: no register $name in the start database"
    }
    set input [$flop findITerm D]
    set old [$input getNet]
    $input disconnect
    $input connect [patch_net $data]
    touch $old
    lappend old_inputs $old
  }
}

foreach entry $cone_cells {
  set name [lindex $entry 0]
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "eco1: no master [lindex $entry 1]"
  }
  set inst [odb::dbInst_create $block $master "eco1_[string trim $name _]"]
  foreach {pin net} [lrange $entry 2 end] {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}
set isolation_count 0
set isolation_buffers {}
foreach {net patch} $isolated {
  set loads [llength [input_loads $patch]]
  set master BUFx2_ASAP7_75t_L
  foreach {limit size} {6 BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 24 BUFx10_ASAP7_75t_L} {
    if {$loads > $limit} {
      set master $size
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] "eco1_isolation_[incr isolation_count]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $patch
  lappend added $buffer
  lappend isolation_buffers $buffer
  touch $net
}
dict for {name net} $nets {
  touch $net
}

# logic that the changed registers no longer read

set removed {}
set queue $old_inputs
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || [llength [input_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      touch $input
      lappend queue $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco1: [llength $added] cells added, [llength $removed] cells removed"

# place new cells beside what they connect to, every start cell locked
proc pin_point {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# isolation buffers sit beside the driver of the net that they read
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set fixed_points {}
foreach inst $added {
  if {[lsearch -exact $isolation_buffers $inst] >= 0} {
    dict set fixed_points $inst [list [driver_point [[$inst findITerm A] getNet]]]
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [lsearch -exact $added $owner] < 0 && [$owner isPlaced]} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set fixed_points $inst $points
}

# new cells that meet only other new cells sit at the mean of their neighbours
set core [$block getCoreArea]
set place {}
foreach inst $added {
  set points [dict get $fixed_points $inst]
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  dict set place $inst [list $x $y]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    set points [dict get $fixed_points $inst]
    if {[lsearch -exact $isolation_buffers $inst] >= 0} {
      dict set next $inst [dict get $place $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [dict exists $place $owner]} {
          lappend points [dict get $place $owner]
        }
      }
    }
    if {![llength $points]} {
      dict set next $inst [dict get $place $inst]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    dict set next $inst [list $x $y]
  }
  set place $next
}
dict for {inst point} $place {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] &&
      [lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "eco1: detailed placement moved $moved start cells"
}

# clock, scan enable and scan input of the new flops
# A new flop takes the leaf net of the nearest flop that has the same clock source: the port through
# buffers alone, or the same clock gate. It is stitched in behind the nearest flop of its clock in the
# shortest chain that has one, so chains keep their lengths within a flop where the clocks allow.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops_by_source {}
set new_flop_insts [lmap entry $new_flops {lindex $entry 0}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flop_insts $inst] < 0} {
    dict lappend flops_by_source [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

foreach entry $new_flops {
  lassign $entry flop kind source
  set key [list $kind [expr {$kind eq "gate" ? [db_name $source] : $source}]]
  if {![dict exists $flops_by_source $key]} {
    error "eco1: no flop in the start database is clocked from $key"
  }
  set neighbour [nearest $flop [dict get $flops_by_source $key]]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch $leaf
  touch [[$neighbour findITerm SE] getNet]
}

# chains as they stand, through repair buffers and lockup latches
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [input_loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      set found [next_in_chain [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set iterm [next_in_chain $net]] ne "NULL"} {
    set inst [$iterm getInst]
    lappend members $inst
    set net [[$inst findITerm [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]] getNet]
  }
  return $members
}

proc chain_flops {members} {
  return [lmap inst $members {expr {[string match scan_lockup_* [$inst getName]] ? [continue] : $inst}}]
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}

# the clock port behind buffers and clock gates, which shift mode opens
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc root_of {inst} {
  global roots
  if {![dict exists $roots $inst]} {
    dict set roots $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
  return [dict get $roots $inst]
}

proc is_latch {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# positions behind which a flop of this clock can go: a flop of its clock followed by another
proc insert_points {members root} {
  set points {}
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set inst [lindex $members $i]
    set next [lindex $members [expr {$i + 1}]]
    if {![is_latch $inst] && ![is_latch $next] && [root_of $inst] eq $root && [root_of $next] eq $root} {
      lappend points [list $inst $next]
    }
  }
  return $points
}

# cost of new chain links in dbu
# A link longer than 20 um is driven by a flop output that also has functional loads, and such a
# link from a rebalanced chain broke the 320 ps slew limit (641.9 ps over 188 um), so every um
# beyond that length costs a thousand times more than chain length.
proc link_cost {args} {
  set cost 0
  foreach {a b} $args {
    set d [distance $a $b]
    incr cost [expr {$d + 1000 * max(0, $d - 20000)}]
  }
  return $cost
}

# cheapest position in a chain for a flop, as {after cost}
proc best_insert {flop members root} {
  set best ""
  foreach point [insert_points $members $root] {
    lassign $point after next
    set cost [expr {[link_cost $after $flop $flop $next] - [distance $after $next]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $after $cost]
    }
  }
  return $best
}

proc chain_insert {chain after flop} {
  global chains restitched
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $after]
  set successor [lindex $members [expr {$index + 1}]]
  set link [[$successor findITerm SI] getNet]
  [$successor findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$successor findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]
  lappend restitched [$successor getName]
  dict set chains $chain [linsert $members [expr {$index + 1}] $flop]
}

proc chain_length {chain} {
  global chains
  return [llength [chain_flops [dict get $chains $chain]]]
}

set roots {}
set restitched {}
foreach entry $new_flops {
  lassign $entry flop
  set root [root_of $flop]
  set best ""
  foreach chain [dict keys $chains] {
    set point [best_insert $flop [dict get $chains $chain] $root]
    if {$point eq ""} {
      continue
    }
    set score [list [lindex $point 1] [chain_length $chain]]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best [list $chain [lindex $point 0]]
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "eco1: no chain position for [$flop getName]"
  }
  chain_insert {*}$best $flop
}
puts "eco1: [llength $new_flops] new flops stitched into the chains"

# Only chain 0 holds reg_clk flops, so its new ones lengthen it alone. Flops of clk whose successor
# takes their output directly move from the longest chain to the shortest until lengths differ by one.
set moved_flops 0
while {1} {
  set order [lsort -integer -index 1 [lmap chain [dict keys $chains] {list $chain [chain_length $chain]}]]
  lassign [lindex $order 0] short short_length
  lassign [lindex $order end] long long_length
  if {$long_length - $short_length <= 1} {
    break
  }
  set members [dict get $chains $long]
  set short_members [dict get $chains $short]
  set best ""
  for {set i 1} {$i < [llength $members] - 1} {incr i} {
    set flop [lindex $members $i]
    set before [lindex $members [expr {$i - 1}]]
    set after [lindex $members [expr {$i + 1}]]
    if {[is_latch $flop] || [is_latch $before] || [is_latch $after] || [root_of $flop] ne "clk"
        || [[$after findITerm SI] getNet] ne [[$flop findITerm QN] getNet]} {
      continue
    }
    lassign [best_insert $flop $short_members clk] target cost
    set cost [expr {$cost + [link_cost $before $after] - [distance $before $flop] - [distance $flop $after]}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $i $target]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco1: no flop of chain $long can move to chain $short"
  }
  lassign $best index target
  set flop [lindex $members $index]
  set successor [lindex $members [expr {$index + 1}]]
  set target_next [lindex $short_members [expr {[lsearch -exact $short_members $target] + 1}]]
  puts [format "eco1: moved %s from chain %d (%d) to chain %d (%d), links %.1f, %.1f and %.1f um" \
    [$flop getName] $long $long_length $short $short_length \
    [expr {[distance [lindex $members [expr {$index - 1}]] $successor] / 1000.0}] \
    [expr {[distance $target $flop] / 1000.0}] [expr {[distance $flop $target_next] / 1000.0}]]
  set link [[$flop findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $link
  touch $link
  lappend restitched [$successor getName] [$flop getName]
  dict set chains $long [lreplace $members $index $index]
  chain_insert $short $target $flop
  incr moved_flops
}
puts "eco1: $moved_flops flops moved between chains"

set longest 0
foreach name [concat $restitched [lmap entry $new_flops {[lindex $entry 0] getName}]] {
  set inst [$block findInst $name]
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set longest [expr {max($longest, [distance $inst [$iterm getInst]])}]
    }
  }
}
puts [format "eco1: longest new chain link %.1f um" [expr {$longest / 1000.0}]]

set chain_report [open $eco_reports/scan_chains.txt w]
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set flops [chain_flops $members]
  set traced [trace_chain $chain]
  if {$traced ne $members} {
    error "eco1: chain $chain does not trace as stitched"
  }
  puts $chain_report "chain $chain flops [llength $flops] lockup_latches [expr {[llength $members] - [llength $flops]}] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $chain_report

global_connect

# every net of the patch has a driver
set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || ![llength [input_loads $net]]} {
    continue
  }
  if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  error "eco1: [llength $undriven] nets have loads and no driver, such as [lrange $undriven 0 4]"
}

# what the patch changed, for the repair and the record
set changed_names [lmap entry $registers {expr {[lindex $entry 2] eq "changed" ? [db_name [lindex $entry 0]] : [continue]}}]
set listing [open $eco_reports/eco1_cells.txt w]
foreach inst $added {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $changed_names {
  puts $listing "changed $name"
}
foreach name $restitched {
  puts $listing "restitched $name"
}
foreach name $removed {
  puts $listing "removed $name"
}
close $listing

# routing of every net whose pins changed
set footprint [eco_footprint_nets $added $touched]
puts "eco1: [llength $footprint] held nets cross the new cells on M1 and M2"
set names [eco_route_names $eco/eco1_route_extra.txt [concat [dict keys $touched] $footprint]]
eco_unroute $names
eco_route_or_note $names $eco/eco1_route_extra.txt

write_db $eco/eco1_patched.odb.tmp
file rename -force $eco/eco1_patched.odb.tmp $eco/eco1_patched.odb
