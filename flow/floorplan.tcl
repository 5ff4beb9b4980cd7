source flow/setup.tcl

read_libraries
read_db $build/scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# outline
# The side W follows from the starting utilization over the L, which keeps 1 - 0.4 * 0.45 = 0.82 of the
# bounding square: W = sqrt((cell area + macro area) / (0.82 * utilization)). Every edge of the L lies on a
# multiple of 2.16 um, which is whole rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um).
set grid 2.16
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(UTILIZATION)
if {$::env(OUTLINE_WIDTH) eq ""} {
  set side [expr {sqrt(($cell_area + $macro_area) / (0.82 * $utilization))}]
  set side [expr {ceil($side / $grid) * $grid}]
} else {
  set side $::env(OUTLINE_WIDTH)
}
set notch_x [snap [expr {0.6 * $side}] $grid]
set notch_y [snap [expr {0.55 * $side}] $grid]
set margin $grid

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side 0 $side $notch_y $notch_x $notch_y $notch_x $side 0 $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] $margin \
    [expr {$side - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$side - $margin}] $margin [expr {$side - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline_area [expr {$side * $side - ($side - $notch_x) * ($side - $notch_y)}]
set start [expr {($cell_area + $macro_area) / $outline_area}]
puts [format "outline W %.2f um, notch at (%.2f, %.2f), cells %.1f um2, macros %.1f um2, utilization over the L %.3f" \
  $side $notch_x $notch_y $cell_area $macro_area $start]
set outline [open $reports/outline.txt w]
puts $outline [format "side_um %.3f\nnotch_x_um %.3f\nnotch_y_um %.3f\nmargin_um %.3f\ncell_area_um2 %.2f\nmacro_area_um2 %.2f\nutilization %.4f" \
  $side $notch_x $notch_y $margin $cell_area $macro_area $start]
close $outline
odb::dbDoubleProperty_create $block starting_utilization $start

# macros
# Each wrapper holds one SRAM named u_macro, so the wrapper's name identifies it. Pins are all on the
# macro's west edge (R0), and MY turns them east. Pairs face each other across a routing channel and stand
# back to back 2 um halos apart elsewhere.
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set halo 2.0
set back_gap [expr {2 * $halo}]
set min_channel 10.8
set site 0.054
# the SRAM's left edge goes to the next site boundary in the given direction, so channels only widen
proc place_sram {wrapper x y orientation direction} {
  global block margin
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    error "no SRAM found in $wrapper"
  }
  set sites [expr {([dbu $x] - [dbu $margin]) / 54.0}]
  set sites [expr {$direction > 0 ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  set left [expr {[dbu $margin] + int($sites) * 54}]
  $inst setOrient $orientation
  $inst setLocation $left [dbu $y]
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns $left]
}

# north row of the west arm
# Pair channels are 14 um where the arm allows it, and the weighted-key SRAM faces the inner corner
# across whatever width is left.
set north_y [expr {$side - $margin - $macro_height}]
set west_edge $margin
set arm_edge [expr {$notch_x - $margin}]
set channel 14.04
set spare [expr {$arm_edge - $west_edge - 5 * $macro_width - 2 * $back_gap - 2 * $channel}]
if {$spare < $channel} {
  set channel [expr {floor(($arm_edge - $west_edge - 5 * $macro_width - 2 * $back_gap) / 3 / $site) * $site}]
}
if {$channel < $min_channel} {
  error "west arm too narrow for the north macro row: channels of $channel um"
}
set x $west_edge
foreach {wrapper orientation gap} [list u_q_buf MY $channel u_k_buf R0 $back_gap u_v_buf MY $channel \
    u_score_buf R0 $back_gap u_wkey_buf MY $channel] {
  set x [place_sram $wrapper $x $north_y $orientation 1]
  dict set left_edges $wrapper $x
  set x [expr {$x + $macro_width + $gap}]
}
set north_channels [list \
  [list [expr {[dict get $left_edges u_q_buf] + $macro_width}] [dict get $left_edges u_k_buf]] \
  [list [expr {[dict get $left_edges u_v_buf] + $macro_width}] [dict get $left_edges u_score_buf]] \
  [list [expr {[dict get $left_edges u_wkey_buf] + $macro_width}] \
    [expr {min($arm_edge, [dict get $left_edges u_wkey_buf] + $macro_width + $channel)}]]]

# state row beneath the notch, from the east core edge westwards
set south_y $margin
set east_edge [expr {$side - $margin}]
set x [expr {$east_edge - $macro_width}]
foreach {wrapper orientation gap} [list u_state3 R0 $min_channel u_state2 MY $back_gap u_state1 R0 $min_channel u_state0 MY 0] {
  set x [place_sram $wrapper $x $south_y $orientation -1]
  dict set left_edges $wrapper $x
  set x [expr {$x - $gap - $macro_width}]
}
set south_channels [list \
  [list [expr {[dict get $left_edges u_state0] + $macro_width}] [dict get $left_edges u_state1]] \
  [list [expr {[dict get $left_edges u_state2] + $macro_width}] [dict get $left_edges u_state3]]]
set state_row_west [dict get $left_edges u_state0]
puts [format "north channels %.2f um, state row from x = %.2f um with the notch line at %.2f um" $channel $state_row_west $notch_x]

# soft blockages keep logic out of the channels during global placement but allow repair buffers
foreach span $north_channels {
  lassign $span x1 x2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $north_y] [dbu $x2] [dbu [expr {$north_y + $macro_height}]]]
  $blockage setSoft
}
foreach span $south_channels {
  lassign $span x1 x2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $south_y] [dbu $x2] [dbu [expr {$south_y + $macro_height}]]]
  $blockage setSoft
}

# pins
# Ports are spread evenly over their stretch of edge, each on a routing track: M4 on the west edge,
# M5 on the south edge and on the inner edge beneath the notch.
proc place_ports {patterns edge from to} {
  global block tech side notch_y
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  if {$edge eq "west"} {
    set layer [$tech findLayer M4]
  } else {
    set layer [$tech findLayer M5]
  }
  set pitch 0.048
  set step [expr {floor(($to - $from) / [llength $ports] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to um on the $edge edge"
  }
  set position [expr {ceil(($from - 0.012) / $pitch) * $pitch + 0.012 + $step / 2}]
  set half_width 0.012
  set length 0.48
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set pin [odb::dbBPin_create $bterm]
    switch $edge {
      west {
        odb::dbBox_create $pin $layer 0 [dbu [expr {$position - $half_width}]] [dbu $length] [dbu [expr {$position + $half_width}]]
      }
      south {
        odb::dbBox_create $pin $layer [dbu [expr {$position - $half_width}]] 0 [dbu [expr {$position + $half_width}]] [dbu $length]
      }
      inner {
        odb::dbBox_create $pin $layer [dbu [expr {$position - $half_width}]] [dbu [expr {$notch_y - $length}]] \
          [dbu [expr {$position + $half_width}]] [dbu $notch_y]
      }
    }
    $pin setPlacementStatus FIRM
    set position [expr {$position + $step}]
  }
}

place_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tready} west [expr {0.05 * $side}] [expr {0.45 * $side}]
place_ports {clk rst_n reg_clk reg_rst_n} west [expr {0.46 * $side}] [expr {0.5 * $side}]
place_ports {s_axil_*} west [expr {0.52 * $side}] [expr {$north_y - $halo}]
place_ports {m_axis_*} inner [expr {$notch_x + 4}] [expr {$side - 4}]
place_ports {scan_en scan_in[*] scan_out[*]} south [expr {0.05 * $side}] [expr {0.45 * $side}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# taps and end caps, rows cut 2 um around every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_stage floorplan
