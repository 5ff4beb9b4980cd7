source flow/setup.tcl
source flow/rvt.tcl

set ::clock_tree_built 1
read_libraries
read_rvt_libraries {ss tt ff}
read_db $build/eco.odb
set block [ord::get_db_block]

# the netlist for simulation leaves out the fill
write_verilog $build/final.v

# fill without decap, whose metal can break spacing to routed wires
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the DEF and the database are written ahead of it. The
# database keeps a temporary name until extraction has passed, so that a failure runs the stage again.
write_def $build/final.def
write_db $build/final.odb.tmp

# timing from extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/final.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
check_constrained final
report_stage final
file rename -force $build/final.odb.tmp $build/final.odb
