source flow/setup.tcl
source flow/eco_route.tcl
source flow/eco1_route.tcl

# The router's own count judges the held nets as it reads them. This stage checks the written
# database in a session of its own, with every net released, and routes again the nets on each
# marker that the same check does not
# find on the release's database (a bare check also reports false markers at its tiles' edges). The
# check of the whole die takes about 40 GB, so checking and routing are sessions of their own:
#   ECO_CLEAN_MODE=baseline  check ECO_START without its fill and write the markers to ECO_CLEAN_OUT
#   ECO_CLEAN_MODE=check     check ECO_CLEAN_IN for round ECO_CLEAN_ROUND of ECO_CLEAN_ROUNDS; exit 4
#                            with the nets to route in eco1_clean_nets_ROUND.txt, or exit 0 having
#                            written eco.odb when no new marker is left, the markers are those of the
#                            round before, or the rounds are spent
#   ECO_CLEAN_MODE=route     route those nets on ECO_CLEAN_IN with the others held and write
#                            eco1_clean_ROUND.odb; exit 3 when held nets were noted for another attempt

set eco $::env(ECO_BUILD)
set eco_reports $eco/reports
file mkdir $eco_reports

proc write_markers {file markers} {
  set stream [open $file.tmp w]
  foreach marker $markers {
    puts $stream [list {*}$marker]
  }
  close $stream
  file rename -force $file.tmp $file
}

proc read_markers {file} {
  set markers {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4} {
      error "eco1_clean: marker line not read in $file: $line"
    }
    lappend markers $line
  }
  close $stream
  return $markers
}

proc marker_key {marker} {
  return [lrange $marker 0 2]
}

proc tally {markers} {
  set counts {}
  foreach marker $markers {
    dict incr counts "[lindex $marker 0] [lindex $marker 1]"
  }
  return [join [lmap {kind count} [lsort -stride 2 $counts] {expr {"$count $kind"}}] ", "]
}

if {[info exists ::env(ECO_CLEAN_MODE)] && $::env(ECO_CLEAN_MODE) eq "baseline"} {
  read_db $::env(ECO_START)
  remove_fillers
  set markers [eco_check_markers $eco_reports/eco1_clean_baseline.rpt]
  write_markers $::env(ECO_CLEAN_OUT) $markers
  puts "eco1_clean: release database without fill, [llength $markers] markers: [tally $markers]"
  exit 0
}

set round $::env(ECO_CLEAN_ROUND)
set rounds $::env(ECO_CLEAN_ROUNDS)
set input $::env(ECO_CLEAN_IN)
set nets_file $eco/eco1_clean_nets_$round.txt
read_db $input
set block [ord::get_db_block]

if {$::env(ECO_CLEAN_MODE) eq "route"} {
  # The nets on the markers lie in the release's dense wiring, where the router's 8 iterations of the
  # patch stage left 44 to 53 markers against held nets (3 attempts, each about 20 minutes). Its last
  # iterations take under a minute each, so this stage gives it 24.
  rename eco_route eco_route_8
  proc eco_route {names {iterations 24}} {
    return [eco_route_8 $names $iterations]
  }
  set_layers_and_cells
  set stream [open $nets_file]
  set names [read $stream]
  close $stream
  set extra $eco/eco1_clean_extra_$round.txt
  set names [eco_route_names $extra $names]
  puts "eco1_clean: round $round routes [llength $names] nets"
  eco_unroute $names
  eco_route_or_note $names $extra
  write_db $eco/eco1_clean_$round.odb.tmp
  file rename -force $eco/eco1_clean_$round.odb.tmp $eco/eco1_clean_$round.odb
  exit 0
}
if {$::env(ECO_CLEAN_MODE) ne "check"} {
  error "eco1_clean: unknown mode $::env(ECO_CLEAN_MODE)"
}

set baseline {}
foreach marker [read_markers $::env(ECO_CLEAN_BASELINE)] {
  dict set baseline [marker_key $marker] 1
}

set markers [eco_check_markers $eco_reports/eco1_clean_check_$round.rpt]
set new {}
foreach marker $markers {
  if {![dict exists $baseline [marker_key $marker]]} {
    lappend new $marker
  }
}
write_markers $eco_reports/eco1_clean_new_$round.txt $new
puts "eco1_clean: round $round checks $input: [llength $markers] markers, [llength $new] not in the release's check"
if {[llength $new]} {
  puts "eco1_clean: round $round new markers: [tally $new]"
}

# the nets on the new markers, held ones too, so that both sides of a marker are routed together
set names {}
set netless 0
foreach marker $new {
  set nets [lindex $marker 3]
  if {![llength $nets]} {
    incr netless
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco1_clean: marker net $name not in the database"
    }
    if {![$net isSpecial] && [$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
}

proc finish_stage {why} {
  global eco input
  puts "eco1_clean: $why"
  file copy -force $input $eco/eco.odb.tmp
  file rename -force $eco/eco.odb.tmp $eco/eco.odb
  exit 0
}

if {![llength $new]} {
  finish_stage "round $round: no marker beyond the release's check"
}
if {![llength $names]} {
  finish_stage "round $round: [llength $new] new markers on no routed net left for sign-off"
}
set previous $eco_reports/eco1_clean_new_[expr {$round - 1}].txt
if {$round > 1 && [file exists $previous]
    && [lsort [lmap marker [read_markers $previous] {marker_key $marker}]] eq [lsort [lmap marker $new {marker_key $marker}]]} {
  finish_stage "round $round: the same [llength $new] markers as in round [expr {$round - 1}], left for sign-off"
}
if {$round > $rounds} {
  finish_stage "round $round: [llength $new] markers left for sign-off after $rounds rounds"
}

puts "eco1_clean: round $round: [llength $names] nets on the new markers to route ($netless markers on no net)"
set stream [open $nets_file.tmp w]
puts $stream $names
close $stream
file rename -force $nets_file.tmp $nets_file
exit 4
