# scan chains reordered by clock leaf
# Stitched by location before the tree was built, a chain passes from one leaf's flops to another's at
# almost every step, and each pass to a later leaf costs hold buffers on the shift path. Within each
# chain, the flops on one leaf now follow each other, and the latest clocked at FF come first. The
# leaves follow the tree, so that a step from one leaf to the next mostly joins two branches of one
# parent: below the point where two clock paths part, each carries 5% of derate that the reconvergence
# credit does not return, about 20 ps at FF for branches that part at a clock gate, against a
# clock-to-output of about 35 ps. Chains keep their lengths, ends and lockup latches.

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the next scan input or lockup latch behind a net, through repair buffers
proc next_in_chain {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [input_loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      set found [next_in_chain [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# the load on a net that leads to a port, through repair buffers
proc toward_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return $bterm
    }
  }
  foreach iterm [input_loads $net] {
    if {[is_buffer [$iterm getInst]] && [toward_port [[[$iterm getInst] findITerm Y] getNet] $name] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the first pin of the buffers that serve a port alone
# A repair buffer between the last flop and the port can drive functional loads as well, and moving
# its input would hand those loads to another flop, so the chain's end is cut behind the last such buffer.
proc port_only_input {name} {
  global block
  set bterm [$block findBTerm $name]
  set load $bterm
  set net [$bterm getNet]
  while {[llength [input_loads $net]] + [llength [$net getBTerms]] == 1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return $load
}

# clock cells from the root down to the driver of a net
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# every functional input keeps its net
set functional {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
      lappend functional [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
}

set chain_report [open $reports/scan_chains.txt w]
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set members {}
  set latches 0
  while {[set iterm [next_in_chain $net]] ne "NULL"} {
    set inst [$iterm getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latches
      set flops [concat $flops $members]
      set members {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [toward_port $net "scan_out\[$chain\]"]
  if {![llength $members] || $tail eq "NULL"} {
    error "scan chain $chain cannot be traced"
  }

  set order {}
  foreach inst $members {
    dict lappend order [[$inst findITerm CLK] getNet] $inst
  }
  set leaves [lmap net [dict keys $order] {list [join [tree_path $net] /] $net}]
  set previous [[[lindex $members 0] findITerm SI] getNet]
  set reordered {}
  foreach leaf [lsort -index 0 $leaves] {
    set insts [dict get $order [lindex $leaf 1]]
    set timed [lmap inst $insts {list [dict get [corner_arrivals [$inst findITerm CLK]] ff] $inst}]
    foreach entry [lsort -real -decreasing -index 0 $timed] {
      set inst [lindex $entry 1]
      set input [$inst findITerm SI]
      if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
        incr moved
      }
      lappend reordered $inst
      set previous [[$inst findITerm QN] getNet]
    }
  }
  set tail [port_only_input "scan_out\[$chain\]"]
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  set all [concat $flops $reordered]
  puts $chain_report "chain $chain flops [llength $all] lockup_latches $latches first [[lindex $all 0] getName] last [[lindex $all end] getName]"
}
close $chain_report

# repair buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![llength [input_loads $output]] && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan chains reordered by clock leaf: $moved scan inputs moved, $removed buffers removed"

# a buffer whose output reaches nothing but a scan output
proc serves_scan_out {inst} {
  if {![is_buffer $inst]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [input_loads $net] {
    if {![serves_scan_out [$iterm getInst]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] + [llength [input_loads $net]] > 0}]
}

set rewired 0
foreach {name pin net} $functional {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [serves_scan_out $inst]} {
    continue
  }
  if {[[$inst findITerm $pin] getNet] eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $net} {
    puts "scan reorder moved $name/$pin off $net"
    incr rewired
  }
}
if {$rewired} {
  error "scan reorder moved $rewired functional inputs to other nets"
}
