source flow/setup.tcl

set view $::env(VIEW)
set views $build/views

proc output_arrival {port edge min_max} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

# the clock-to-output tables of every output pin, moved earlier by its shift
proc write_early_view {late early name shifts} {
  set input [open $late]
  set output [open $early w]
  set pin ""
  set direction ""
  set table ""
  set moved 0
  while {[gets $input line] >= 0} {
    regexp {^\s*direction : (\w+);} $line -> direction
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {$direction eq "output" && [regexp {^\s*timing_type : (\w+);} $line -> type] && $type ne "rising_edge"} {
      error "$pin has a $type arc, which the early view does not move"
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {$direction eq "output"} {
        if {![dict exists $shifts $pin $table]} {
          error "no early arrival at $pin ($table)"
        }
        set shift [dict get $shifts $pin $table]
        set numbers {}
        foreach value [split $values ,] {
          lappend numbers [format %.5f [expr {[string trim $value] - $shift}]]
        }
        set line "$head[join $numbers ,]$tail"
        incr moved
      }
      set table ""
    }
    puts $output $line
  }
  close $input
  close $output
  if {$moved != 2 * [dict size $shifts]} {
    error "moved $moved clock-to-output tables for [dict size $shifts] outputs"
  }
}

switch $view {
  lef {
    read_db $build/final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # inner corner of the L
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [$point getX]
        set notch_y [$point getY]
      }
    }
    if {![info exists notch_x]} {
      error "the outline has no inner corner"
    }

    # The floorplan blocks the notch on every layer, and -bloat_occupied_layers would block the bounding
    # square. Both would keep the vector unit out of the notch, so every layer up to M7 is blocked over the
    # L instead, taken as the full-width south part below the inner corner and the west arm above it.
    foreach obstruction [$block getObstructions] {
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
    }
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "CUT" || [$layer getRoutingLevel] > 7} continue
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $notch_y
      odb::dbObstruction_create $block $layer [$die xMin] $notch_y $notch_x [$die yMax]
    }

    # supply pins on M8 and M9
    # The M8 straps join the M9 straps as pins. The grid's special wires are then removed in this session
    # only, so that M8 and M9 carry pins and no obstruction, and the levels above can land on them.
    set m8 [$tech findLayer M8]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set bterm [$block findBTerm $name]
      if {$net eq "NULL" || $bterm eq "NULL"} {
        error "no supply port $name"
      }
      set pin [odb::dbBPin_create $bterm]
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m8} {
            odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
          }
        }
      }
      if {!$straps} {
        error "$name has no M8 strap"
      }
      $pin setPlacementStatus FIRM
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }

    write_abstract_lef $views/$::env(DESIGN).lef.tmp
    file rename -force $views/$::env(DESIGN).lef.tmp $views/$::env(DESIGN).lef
  }

  ss - ff {
    # one corner a session, or every view gets the slow corner's clock-to-output
    define_corners $view
    foreach lib [concat $::env([string toupper $view]_LIBS) $::env([string toupper $view]_RVT_LIBS)] {
      read_liberty -corner $view $lib
    }
    read_liberty -corner $view $::env(MACRO_LIB)
    read_db $build/final.odb
    read_spef -corner $view $build/final.spef

    # The model counts a port's driving cell into every arc, and the top level adds its own driver, so
    # set_driving_cell is skipped while the constraints are read. On the clock ports the BUFx2 would add
    # about 70 ps at SS to every clock arc. set_load is skipped as well: write_timing_model sets the load
    # aside, yet its clock-to-output arcs kept it (14 ps at SS), even with the load set to 0 after reading.
    # The arcs are tabled by load anyway.
    foreach command {set_driving_cell set_load} {
      rename ::$command ::views_$command
      proc ::$command {args} {}
    }
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    foreach command {set_driving_cell set_load} {
      rename ::$command {}
      rename ::views_$command ::$command
    }
    set_propagated_clock [all_clocks]

    set liberty $views/$::env(DESIGN)_$view.lib
    write_timing_model -scene $view -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $liberty.tmp

    # early view for min analysis
    # The model keeps only the latest arrival at each output, up to 150 ps after the earliest, which would
    # hide hold misses beyond the block. A copy whose clock-to-output arcs are moved to the earliest
    # arrival is read with read_liberty -min. The arrivals are taken without derates, as the model's are.
    unset_timing_derate
    set shifts {}
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set late [output_arrival $port $edge max]
        set early [output_arrival $port $edge min]
        if {$late ne "" && $early ne ""} {
          dict set shifts [get_full_name $port] $edge [expr {$late - $early}]
        }
      }
    }
    set early_liberty $views/$::env(DESIGN)_${view}_min.lib
    write_early_view $liberty.tmp $early_liberty.tmp $::env(DESIGN)_${view}_min $shifts
    file rename -force $liberty.tmp $liberty
    file rename -force $early_liberty.tmp $early_liberty
  }

  func - shift {
    read_libraries
    read_db $build/final.odb
    foreach corner {ss tt ff} {
      read_spef -corner $corner $build/final.spef
    }

    set ::clock_tree_built 1
    read_constraints constraints/$view.sdc
    set_propagated_clock [all_clocks]

    # The mode files source the sign-off's helper and take reference registers from the layout when read,
    # so the view is written out with those registers named, to stand alone at the top level.
    set sdc $views/$::env(DESIGN)_$view.sdc
    write_sdc -no_timestamp $sdc.tmp
    file rename -force $sdc.tmp $sdc
  }

  default {
    error "unknown view $view"
  }
}
