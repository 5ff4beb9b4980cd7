source flow/setup.tcl

read_libraries
read_physical_libraries
read_verilog $build/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# swap every plain flop for its scan twin, data, clock and output kept
# The kit's scan flop has only QN, like the plain flops that synthesis is allowed, so the swap is one to one.
# The reset synchronizer flops stay plain flops, so that each stage feeds only the next and no chain
# starts or ends on one.
set swapped 0
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_(core|reg)_reset\.} $name] || $name in {reset_n_reg reg_reset_n_reg}} {
    lappend synchronizers $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped in: $swapped"

# synthesis names each second stage after the reset net that it drives
if {[llength $synchronizers] != 4} {
  error "expected the 4 reset synchronizer flops outside scan, found [llength $synchronizers]: $synchronizers"
}

set remaining {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend remaining "[$inst getName] ([$master getName])"
  }
}
puts "flops left out of scan: [llength $remaining]"
foreach entry $remaining {
  puts "  $entry"
}

write_stage scan
