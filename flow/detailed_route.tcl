source flow/setup.tcl

set ::clock_tree_built 1
load_stage $build/global_route.odb
set block [ord::get_db_block]
set_layers_and_cells
set_propagated_clock [all_clocks]

detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas

write_stage detailed_route
