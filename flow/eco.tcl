source flow/setup.tcl

set ::clock_tree_built 1
load_stage $build/detailed_route.odb
set block [ord::get_db_block]
set_layers_and_cells
set_propagated_clock [all_clocks]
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

define_process_corner -ext_model_index 0 X
extract_routed before
report_slack eco_before

# cells before repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# Rebuffering reads the global routes, which the routed database holds only in part (RSZ-0074), and
# cloning or pin swaps rewire nets, so setup is repaired by Vt swap and sizing only.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
repair_timing -hold -hold_margin $hold_margin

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

route_changed_nets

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
