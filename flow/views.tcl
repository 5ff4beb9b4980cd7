source flow/setup.tcl

set view $::env(VIEW)
set views $build/views

switch $view {
  lef {
    read_db $build/final.odb

    # The floorplan blocks the notch on every layer, and -bloat_occupied_layers would block the bounding
    # square. Both would keep the vector unit out of the notch, so every layer is blocked over the L instead,
    # taken as the full-width south part below the inner corner and the west arm above it.
    set block [ord::get_db_block]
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
    foreach obstruction [$block getObstructions] {
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "CUT"} continue
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $notch_y
      odb::dbObstruction_create $block $layer [$die xMin] $notch_y $notch_x [$die yMax]
    }
    write_abstract_lef $views/$::env(DESIGN).lef.tmp
    file rename -force $views/$::env(DESIGN).lef.tmp $views/$::env(DESIGN).lef
  }

  ss - ff {
    # one corner a session, or every view gets the slow corner's clock-to-output
    define_corners $view
    foreach lib $::env([string toupper $view]_LIBS) {
      read_liberty -corner $view $lib
    }
    read_liberty -corner $view $::env(MACRO_LIB)
    read_db $build/final.odb
    read_spef -corner $view $build/final.spef

    # The model would count a port's driving cell into every arc, and the top level adds its own driver,
    # so set_driving_cell is skipped while the constraints are read.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    set_propagated_clock [all_clocks]

    set liberty $views/$::env(DESIGN)_$view.lib
    write_timing_model -scene $view -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $liberty.tmp
    file rename -force $liberty.tmp $liberty
  }

  func - shift {
    read_libraries
    read_db $build/final.odb
    foreach corner {ss ff} {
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
