# hold buffers of a database by the class of path they serve:
# ODB=... openroad -exit scripts/count_hold_buffers.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads at the end of a chain of hold buffers
proc chain_loads {inst} {
  set loads {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend loads port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [[$load getMaster] getName]/[[$iterm getMTerm] getName]/[$load getName]
    }
  }
  return $loads
}

# driver at the start of a chain of hold buffers
proc chain_source {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_hold $driver]} {
      return [[$driver getMaster] getName]/[$driver getName]
    }
    set net [input_net $driver]
  }
  return ""
}

# registers and macros on the reg_clk tree, by name
set reg_clk_cells {}
set nets [list [[$block findBTerm reg_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict set reg_clk_cells [$inst getName] 1
    }
  }
}

proc on_reg_clk {entry} {
  global reg_clk_cells
  return [dict exists $reg_clk_cells [lindex [split $entry /] end]]
}

set counts [dict create sram 0 scan_shift 0 between_clocks 0 port 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set loads [chain_loads $inst]
  set source [chain_source $inst]
  if {[string match port:* $source] || [lsearch -glob $loads port:*] >= 0} {
    set class port
  } elseif {[lsearch -glob $loads fakeram_*] >= 0} {
    set class sram
  } elseif {[lsearch -glob $loads SDF*/SI/*] >= 0 || [lsearch -glob $loads DLL*/D/scan_lockup*] >= 0} {
    set class scan_shift
  } elseif {[llength [lsearch -all -inline -not [lmap load $loads {on_reg_clk $load}] [on_reg_clk $source]]]} {
    set class between_clocks
  } else {
    set class other
  }
  dict incr counts $class
}
puts "hold buffers: $total of [llength [$block getInsts]] instances"
dict for {class count} $counts {
  puts [format "  %-16s %6d" $class $count]
}
