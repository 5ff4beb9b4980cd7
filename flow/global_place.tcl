source flow/setup.tcl

load_stage $build/pdn.odb
set block [ord::get_db_block]
set_layers_and_cells

# synthesis buffers out, ties split, inputs buffered at their pins
remove_buffers
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
buffer_ports -inputs

global_placement -timing_driven -density 0.55

source flow/scan_stitch.tcl
buffer_ports -outputs

# every switching input gets its own buffer at the pin
# Stitching hands some scan inputs straight to a flop, and buffer_ports skips scan_en, which is under
# case analysis in the functional constraints.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads] || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
  puts "input [$bterm getName] buffered"
}
detailed_placement

estimate_parasitics -placement
check_constrained global_place
report_stage global_place

# the shift constraints must name only what exists
# Their check_setup is kept as a report only, since OpenSTA passes no clock through a clock gate whose
# test enable is held at 1 and so counts the gated flops as unclocked in shift.
read_constraints constraints/shift.sdc
check_setup -verbose > $reports/check_setup_shift.txt

write_stage global_place
