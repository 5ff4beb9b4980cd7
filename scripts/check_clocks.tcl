# clock trees and threshold-voltage mix of a database after the clock tree, at one corner:
# ODB=... [CORNER=ss|tt|ff] [SPEF=...] openroad -exit scripts/check_clocks.tcl
source flow/setup.tcl
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# one corner a session, as sign-off reads them
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env([string toupper $corner]_RVT_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells, at most 25%%" $share $cells]

# insertion delay and skew at the registers of each clock, slow corner
# The limits are the block's own: 60 ps of skew in a tree, and the register clock's mean insertion
# within 30 ps of the core clock's, as the ports of the two domains are budgeted against their mean.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

set means {}
foreach clock {clk reg_clk} {
  set values [arrivals [all_registers -clock $clock -clock_pins]]
  if {![llength $values]} {
    result 0 "registers on $clock"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  result [expr {$high - $low <= 60.0}] [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $clock [llength $values] $low $high $mean [expr {$high - $low}]]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
set values [arrivals $macro_pins]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
result [expr {$high - $low <= 60.0}] [format "SRAM clock pins: insertion %.1f to %.1f ps" $low $high]

if {[dict exists $means clk] && [dict exists $means reg_clk]} {
  set offset [expr {[dict get $means reg_clk] - [dict get $means clk]}]
  result [expr {abs($offset) <= 30.0}] [format "reg_clk mean insertion %+.1f ps from clk's, within 30 ps" $offset]
}

puts "check_clocks at $corner: $failures failed"
if {$failures} {
  exit 1
}
