# held nets that an earlier attempt found on the router's markers are routed with the changed ones
proc eco_route_names {extra names} {
  set block [ord::get_db_block]
  if {[file exists $extra]} {
    set stream [open $extra]
    foreach name [read $stream] {
      if {[$block findNet $name] ne "NULL" && $name ni $names} {
        lappend names $name
      }
    }
    close $stream
  }
  return $names
}

# A second detailed route in one session stops on the guides of released nets, so a failed attempt
# notes the held nets on its markers and the stage runs again from its start database.
proc eco_route_or_note {names extra} {
  if {![catch {eco_route $names} message]} {
    return
  }
  puts $message
  if {![regexp {held nets (?:on the markers|involved): (.*)$} $message -> blocking] || ![llength $blocking]} {
    error $message
  }
  set stream [open $extra a]
  puts $stream $blocking
  close $stream
  puts "eco1: [llength $blocking] held nets noted for the next attempt"
  exit 3
}

# held nets whose wires cross the new cells
# New cells stand where fill was, under wires that passed over the fill on M1 and M2, so their pins
# cannot be reached while those wires are held. Such nets are routed with the changed ones.
proc eco_footprint_nets {insts skip} {
  set block [ord::get_db_block]
  set bin 5000
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes "$x,$y" $entry
      }
    }
  }
  set layers {M1 M2 V1}
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    foreach shape [eco_wire_boxes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x0 y0
        set x1 $x0
        set y1 $y0
        set layer [[$via getBottomLayer] getName]
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        set layer [$layer getName]
      }
      if {$layer ni $layers} {
        continue
      }
      set hit 0
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin && !$hit} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin && !$hit} {incr y} {
          if {![dict exists $boxes "$x,$y"]} {
            continue
          }
          foreach box [dict get $boxes "$x,$y"] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}
