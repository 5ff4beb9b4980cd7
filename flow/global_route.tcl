source flow/setup.tcl

set ::clock_tree_built 1
load_stage $build/cts.odb
set block [ord::get_db_block]
set_layers_and_cells
set_propagated_clock [all_clocks]

# M2 and M3 carry the pin access of every cell, so their share is cut to move trunks onto M4 and above
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair with routed parasitics, at every corner
# Hold keeps 10 ps in hand, which the routed database's own repair then trims against extracted parasitics.
estimate_parasitics -global_routing
report_stage global_route_unrepaired
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 50 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

repair_antennas -iterations 5
check_antennas

estimate_parasitics -global_routing
check_constrained global_route
report_stage global_route
write_stage global_route
