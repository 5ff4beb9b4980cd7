source flow/setup.tcl
source flow/rvt.tcl
source flow/eco_route.tcl
source flow/eco1_route.tcl

set ::clock_tree_built 1
set eco $::env(ECO_BUILD)
set eco_reports $eco/reports
read_libraries
read_rvt_libraries {ss tt ff}
read_db $eco/eco1_patched.odb
read_rvt_cells
set block [ord::get_db_block]
set db [ord::get_db]
set corners [sta::scenes]
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco/eco1_patched.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]

# cells that the patch made or rewired
set eco_cells {}
set listing [open $eco_reports/eco1_cells.txt]
while {[gets $listing line] >= 0} {
  lassign $line kind name
  if {$kind ne "removed"} {
    # timing reports name cells without the database's escapes
    dict set eco_cells [string map {\\ ""} $name] $kind
  }
}
close $listing

proc touches_eco {path} {
  global eco_cells
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [dict exists $eco_cells [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}

proc eco_paths {delay corner slack} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack \
                  -group_path_count 10000 -endpoint_path_count 1] {
    if {[touches_eco $path]} {
      lappend found $path
    }
  }
  return $found
}

proc report_eco_slack {name} {
  global corners
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack]
  puts [format "eco1 %s: setup ss %.1f ps" $name $setup]
  foreach corner $corners {
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "eco1 %s: hold %s %.1f ps" $name $corner $hold]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 100 -group_path_count 5000 -endpoint_path_count 1] {
    if {[touches_eco $path]} {
      set worst [get_property $path slack]
      break
    }
  }
  puts "eco1 $name: worst setup through patched cells at ss [expr {$worst eq "" ? "above 100 ps" : [format %.1f $worst]}]"
}

report_eco_slack before

# setup through patched cells, by a faster Vt of the added cells only
set setup_margin 2.0
set hold_margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path [eco_paths max ss $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq "added"
          && [regexp {^(.*)_ASAP7_75t_L$} [get_property $inst ref_name] -> base]} {
        set fast [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $fast]} {
          replace_cell $inst [lindex $fast 0]
          incr count
        }
      }
    }
  }
  puts "eco1: setup round $round, $count added cells to SLVT"
  if {!$count} {
    break
  }
}

# setup of the release's paths that the new loads slowed
# A release net that the cone reads drives one more buffer input, which cost a few picoseconds on
# paths that had 1 ps to spare. Their L cells take SLVT and their regular-Vt cells L, as the release's
# repair does, where the cell's outputs keep the hold margin and 10 ps more. The cells keep their pins.
set setup_floor 1.0
set swapped_start {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $setup_floor -group_path_count 1000 \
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
      if {![dict exists $eco_cells $name]} {
        lappend swapped_start $name
      }
      replace_cell $inst [lindex $fast 0]
      incr count
    }
  }
  puts "eco1: release setup round $round, $count of [dict size $candidates] cells on paths under $setup_floor ps to a faster Vt"
  if {!$count} {
    break
  }
}
puts "eco1: [llength [lsort -unique $swapped_start]] start cells swapped to a faster Vt"

# slew of long links, by a buffer beside the driver
# A restitched scan input can hang a long link on a flop output that also has functional loads.
# A buffer at the driver takes over every load farther than 20 um.
set slew_master [$db findMaster BUFx4_ASAP7_75t_L]
set slew_buffers {}
set changed_nets {}
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set owner [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$owner eq "NULL" || [set iterm [$owner findITerm [file tail $name]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: no pin $name"
  }
  dict set slew_nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $slew_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "eco1: slew on $name, which no cell drives, left as it is"
    continue
  }
  lassign [$driver getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) > 20000} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    puts "eco1: slew on $name without a load beyond 20 um left as it is"
    continue
  }
  set index [expr {[llength $slew_buffers] + 1}]
  set buffer [odb::dbInst_create $block $slew_master "eco1_slew_$index"]
  set output [odb::dbNet_create $block "eco1_slew_net_$index"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend slew_buffers $buffer
  dict set eco_cells [$buffer getName] added
  dict set changed_nets $name $net
  dict set changed_nets [$output getName] $output
  puts "eco1: slew on $name, [llength $far] loads beyond 20 um behind [$buffer getName]"
}

# hold by delay buffers ahead of the capturing pin
# Besides the paths that the patch made or rewired, release paths lose hold where a new flop loads
# their leaf of the clock tree (one path from 5.0 to 2.5 ps at FF), so every capturing pin short of
# the margin at some corner gets one regular-Vt buffer a round. No start cell changes.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffers {}
for {set round 1} {$round <= 8} {incr round} {
  set pins {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set end [get_property [lindex [get_property $path points] end] pin]
      if {![get_property $end is_port]} {
        dict set pins [get_full_name $end] 1
      }
    }
  }
  foreach name [dict keys $pins] {
    set owner [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$owner eq "NULL" || [set iterm [$owner findITerm [file tail $name]]] eq "NULL"} {
      error "eco1: no pin $name"
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "eco1_hold_[expr {[llength $buffers] + 1}]"]
    set output [odb::dbNet_create $block "eco1_hold_net_[expr {[llength $buffers] + 1}]"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    dict set eco_cells [$buffer getName] added
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$output getName] $output
  }
  puts "eco1: hold round $round, [dict size $pins] capturing pins buffered"
  if {![dict size $pins]} {
    break
  }
}

set placed [concat $slew_buffers $buffers]
if {[llength $placed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst $placed {get_cells [$inst getName]}] -left 2 -right 2
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set_layers_and_cells
  set names [eco_route_names $eco/eco1_repair_route_extra.txt [dict keys $changed_nets]]
  eco_unroute $names
  eco_route_or_note $names $eco/eco1_repair_route_extra.txt
}
puts "eco1: [llength $slew_buffers] slew buffers and [llength $buffers] hold buffers added"
report_eco_slack after

set listing [open $eco_reports/eco1_hold_cells.txt w]
foreach inst $buffers {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
close $listing

write_db $eco/eco1_repaired.odb.tmp
file rename -force $eco/eco1_repaired.odb.tmp $eco/eco1_repaired.odb
