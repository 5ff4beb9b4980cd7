source flow/setup.tcl

set ::clock_tree_built 1
load_stage $build/detailed_route.odb
set block [ord::get_db_block]
set_layers_and_cells
set_propagated_clock [all_clocks]

# timing from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_routed.spef
}
report_stage eco_routed

# cells before repair, by master and place
proc cell_states {} {
  global block
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states]

global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 3 -max_utilization 80
detailed_placement
check_placement -verbose

# only the nets of new, resized or moved cells lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $changed] nets of changed cells"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

if {[dict size $changed]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas

write_stage eco
