proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_unroute: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# segments, vias at their origin and patches of a wire
# The path iterator skips patches and the decoder gives only their anchor, so their offsets are
# read from the wire's own data after the rectangle's opcode.
proc eco_wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list box [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set anchors {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      6 { lappend boxes [list via [$decoder getVia] {*}[$decoder getPoint]] }
      7 { lappend boxes [list via [$decoder getTechVia] {*}[$decoder getPoint]] }
      8 { lappend anchors [list [$decoder getLayer] {*}[$decoder getPoint]] }
    }
  }

  set index 0
  set length [expr {[llength $anchors] ? [$wire length] : 0}]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lassign [lindex $anchors $index] layer x y
      lappend boxes [list box $layer \
        [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
        [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
      incr index
      incr i 3
    }
  }
  return $boxes
}

proc eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  foreach box [eco_wire_boxes $wire] {
    lappend items [lreplace $box 1 1 [[lindex $box 1] getName]]
  }
  return [lsort $items]
}

proc eco_signatures {skip} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $skip [$net getName]]} {
      dict set signatures [$net getName] [eco_wire_signature $net]
    }
  }
  return $signatures
}

# The clock trunks keep their double spacing from new wires: a held box of a net with a non-default
# rule grows by the rule's extra spacing on M4 and above, where the trunks run. Routed against the bare
# trunks, the ECO's wires came within single spacing, and the added coupling made clk's latest
# registers 3.5 ps later at FF. The lower layers are left bare, so that pins beside the tree's
# buffers stay reachable.
proc eco_ndr_clearance {rule layer} {
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 4} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Every other routed net is held as a special net with its shapes as special wires, and its own
# wire is kept as the net's global wire. The router reads special wires as fixed shapes, so it
# neither rips them up nor judges them, and the held wires come back exactly as they were.
# The boxes are core wires because the router extends a special box without a shape type by half
# its width at both ends. A held line end then lay 9 nm beyond its real end on M2 and M3, and a new
# line end beside it could stop within the 20 nm corner-to-corner rule of the real one.
proc eco_hold {skip} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set guides [linsert $guides 0 [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]]
    }
    $net clearGuides
    lappend held $net $guides
    $net setSpecial
    if {$wire eq "NULL"} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    set special [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    foreach box [eco_wire_boxes $wire] {
      if {[lindex $box 0] eq "via"} {
        odb::dbSBox_create $special {*}[lrange $box 1 3] COREWIRE
        continue
      }
      lassign $box kind layer x0 y0 x1 y1
      set grow [eco_ndr_clearance $rule $layer]
      odb::dbSBox_create $special $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}] COREWIRE
    }
    odb::dbWire_destroy $wire
  }
  return $held
}

proc eco_release {held} {
  foreach {net guides} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested on_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $copy setIsConnectedToTerm $on_term
      $copy setIsJumper $jumper
    }
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} {
      continue
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
  }
}

# The database keeps the router's pin access from the full route, indexed per instance pattern.
# A Vt swap or a new cell resets only its own instance, and the router then mixes the stored entries
# with new ones and crashes while writing them back (dbITerm::setAccessPoint). The whole table is
# cleared, so that pin access is computed again for every instance.
proc eco_clear_pin_access {} {
  set block [ord::get_db_block]
  set slots 0
  set masters {}
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# nets on the markers or the pins without access that the router names in its log and report
proc eco_blocking_nets {route_log drc_report} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $route_log]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  close $stream
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach {line name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      dict set nets $name 1
    }
    close $stream
  }
  return [dict keys $nets]
}

# markers of a check over the die, each as type, layer, box and the nets on it
# The check runs in a session of its own on the written database, with no net held, so that it
# judges the wiring as written rather than the router's own view of the held nets.
proc eco_check_markers {file} {
  set die [[ord::get_db_block] getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $file
  set markers {}
  set nets {}
  set type ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list [string trim $type] $layer [join [regexp -all -inline -- {-?[0-9.]+} $box] " "] \
        [lsort -unique $nets]]
    } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
      error "eco_check_markers: line not read: $line"
    }
  }
  close $stream
  return $markers
}

# The router cannot move a held wire, so a marker against one stays to the last iteration, and a
# second detailed_route in the same session stops on the guides of nets released after the first
# (DRT-0218). The routing therefore runs in one session with the held nets held throughout, and the
# error names the held nets on its markers or on pins without access, to be added to the list in a
# new session. The fresh-session check of flow/eco1_clean.tcl judges the result.
proc eco_route {names {iterations 8}} {
  global reports
  set block [ord::get_db_block]
  set start [clock seconds]

  set routed {}
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: no net $name"
    }
    dict set routed $name 1
  }
  set before [eco_signatures $routed]

  eco_clear_pin_access
  set held [eco_hold $routed]
  puts "eco_route: [dict size $routed] nets to route, [expr {[llength $held] / 2}] held"
  dict for {name value} $routed {
    [$block findNet $name] clearGuides
  }
  global_route -allow_congestion

  set route_log $reports/eco_route.log
  set drc_report $reports/eco_route_drc.rpt
  file delete $drc_report
  set failed [catch {
    tee -file $route_log [list detailed_route -droute_end_iter $iterations \
      -output_drc $drc_report -verbose 1]
  } message]
  set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
  eco_release $held

  set touched 0
  dict for {name signature} $before {
    if {[eco_wire_signature [$block findNet $name]] ne $signature} {
      incr touched
    }
  }
  puts [format "eco_route: %d nets routed in %.1f min, %d violations, %d other nets changed" \
    [dict size $routed] [expr {([clock seconds] - $start) / 60.0}] $violations $touched]
  if {$touched} {
    error "eco_route: $touched nets that were not to be routed changed their wires"
  }
  if {$violations} {
    set blocking {}
    foreach name [eco_blocking_nets $route_log $drc_report] {
      if {![dict exists $routed $name] && $name ni $blocking} {
        lappend blocking $name
      }
    }
    if {$failed} {
      error "eco_route: detailed routing stopped: $message; held nets involved: $blocking"
    }
    error "eco_route: $violations violations remain; held nets on the markers: $blocking"
  }
  return [dict keys $routed]
}
