source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
foreach {name type} [list $aon_supply POWER $engine_supply POWER $ground GROUND] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

set counts [connect_supplies]
set report [open $reports_dir/supplies.txt w]
puts $report [format "%-12s %-8s %10s" Domain Supply Instances]
puts $report [format "%-12s %-8s %10d" PD_AON $aon_supply [dict get $counts PD_AON]]
puts $report [format "%-12s %-8s %10d" PD_ENG $engine_supply [dict get $counts PD_ENG]]
close $report

# GRID
# Rails on M1 and M2 as the platform has them, joined to M8 and M9 through sparse straps on
# M5, M6 and M7. pdngen takes a region of one rectangle only, so the L of PD_AON is the core
# domain, and the engine is given as its two rectangles, each a region of its own for the
# time of pdngen. Both start at the west core edge, so their straps meet end to end.
# VSS is shared, and the rails of both domains meet on the even rows at the domain edges.
# Each rectangle reaches half a row into the empty band below it, because pdngen drops the
# vias of a rail that lies on the edge of its region (PDN-0195).
set engine_parts {}
set part 0
set half_row [expr {round(0.27 * $dbu)}]
foreach box [[$block findRegion PD_ENG] getBoundaries] {
  set region [odb::dbRegion_create $block PD_ENG_$part]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - $half_row}] [$box xMax] [$box yMax]
  lappend engine_parts PD_ENG_$part
  incr part
}
set_voltage_domain -name CORE -power $aon_supply -ground $ground
foreach part $engine_parts {
  set_voltage_domain -name $part -region $part -power $engine_supply -ground $ground
}

# Each 16 um bump pad must find an M9 strap of either net under it, so the M9 pair repeats
# at most every 12 um. M8 carries the current along the south arm. The M5 pair repeats every
# 5.4 um, so that the 8.1 um east arm and the pin channel of the base macro hold one of each.
# The M8 and M9 straps carry most of the drop: with their resistance halved, the project's own
# analysis of run r8's final layout at 1.25 times full-rate power read 2.48% on VDD_ENG and
# 2.10% on VSS instead of 3.51% and 2.98% (halving M7 alone gave 3.34%, M5 and M6 3.18%, M1
# and M2 3.45%). The layers allow no wire over 2.0 um (MAXWIDTH), so the 1.6 um pairs repeat
# every 6 um instead of 12, at the 1.0 um spacing of wide wires plus margin.
set grids [list aon CORE]
foreach part $engine_parts {
  lappend grids engine_$part $part
}
foreach {grid domain} $grids {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # The engine's macros take their M4 rails from M5 straps that meet M6 only where an M6 pair
  # crosses. With the pairs 10.8 um apart, sign-off read 17.5 mV on VSS at the tag macro of run
  # r25 against 11.5 mV in the rows beside it; with 5.4 um on r25's layout, 11.9 mV on VDD_ENG.
  set m6_pitch [expr {$domain eq "CORE" ? 10.8 : 5.4}]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.0 -offset 2.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # The default via arrays between these straps break the cut spacing of the deck.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Macro supply pins are M4 rails, reached from the M5 straps over each macro. The base macro
# has a grid of its own on VDD, and the engine macros take the default grid of the engine
# rectangle that holds them. The halo keeps straps clear of a macro by less than the rows are
# cut back (1.08 and 0.54 um), so that the first row beside a macro still meets a strap.
set base_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [instance_domain $inst] eq "PD_AON"} {
    lappend base_macros [$inst getName]
  }
}
define_pdn_grid -macro -name aon_macros -voltage_domains CORE -instances $base_macros \
  -orient {R0 R180 MX MY} -halo {0.5 0.25 0.5 0.25} -grid_over_boundary
add_pdn_connect -grid aon_macros -layers {M4 M5}
foreach part $engine_parts {
  define_pdn_grid -macro -name macros_$part -voltage_domains $part -default \
    -orient {R0 R180 MX MY} -halo {0.5 0.25 0.5 0.25} -grid_over_boundary
  add_pdn_connect -grid macros_$part -layers {M4 M5}
}

pdngen
foreach part $engine_parts {
  odb::dbRegion_destroy [$block findRegion $part]
}

# JOINS
# pdngen ends each grid's shapes short of the next domain. VSS is joined across the bands on
# M9, and the rails of the two engine rectangles where their rows meet, by bridging the gap
# between shape ends that line up, where no other net lies in between.
proc join_straps {net_name layer_name max_gap direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {$direction eq "vertical"}]
  set own {}
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$net getName] eq $net_name} {
          lappend own $rect
        } else {
          lappend others $rect
        }
      }
    }
  }
  if {$vertical} {
    set own [lsort -integer -index 0 [lsort -integer -index 1 $own]]
  } else {
    set own [lsort -integer -index 1 [lsort -integer -index 0 $own]]
  }
  set limit [expr {round($max_gap * [$block getDbUnitsPerMicron])}]
  set spacing [$layer getSpacing]
  set swire ""
  set bridges 0
  foreach a [lrange $own 0 end-1] b [lrange $own 1 end] {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$vertical} {
      if {$ax0 != $bx0 || $ax1 != $bx1} continue
      set bridge [list $ax0 $ay1 $ax1 $by0]
    } else {
      if {$ay0 != $by0 || $ay1 != $by1} continue
      set bridge [list $ax1 $ay0 $bx0 $ay1]
    }
    lassign $bridge llx lly urx ury
    if {$urx <= $llx || $ury <= $lly || ($vertical ? $ury - $lly : $urx - $llx) > $limit} {
      continue
    }
    set clear 1
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < $urx + $spacing && $ox1 > $llx - $spacing && $oy0 < $ury + $spacing && $oy1 > $lly - $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      if {$swire eq ""} {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      }
      odb::dbSBox_create $swire $layer $llx $lly $urx $ury STRIPE
      incr bridges
    }
  }
  puts "join_straps: $bridges bridges for $net_name on $layer_name"
  return $bridges
}

join_straps $ground M9 3.0 vertical
foreach layer {M1 M2} {
  join_straps $engine_supply $layer 0.1 horizontal
  join_straps $ground $layer 0.1 horizontal
}

# pdngen lays each region's horizontal straps from that region's own lower edge, so the M8
# straps of the engine's east rectangle and those of the east arm end 7 um apart at heights
# 0.39 um apart, and join_straps, which wants ends that line up, bridges none of them. The
# arm's VSS then reached a bump only down the arm's one M9 strap and west along the south
# arm: sign-off read 38.5 mV (5.5%) all along the arm on run r24's layout with the tiled feed
# points, against at most 10 mV in the engine beside it. Here two shapes of one net on a
# horizontal layer are bridged where one ends less than max_gap before the other begins and
# their heights overlap by at least min_overlap, over the shared height, where no shape of
# another net lies within the spacing of wide wires. M8 carries no signal wires. A long edge
# of a bridge either lines up with the edge of both shapes or lies at least the layer's
# minimum step (MINSTEP, 40 nm on M8: the kit's minimum feature length, M8.L.1) inside both,
# so that the merged shapes have no shorter edge: straps of neighbouring regions can end at
# heights only 1 nm apart.
proc bridge_offset_straps {net_name layer_name max_gap min_overlap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [expr {round(1.08 * $dbu)}]
  set own {}
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$net getName] eq $net_name} {
          lappend own $rect
        } else {
          lappend others $rect
        }
      }
    }
  }
  set own [lsort -integer -index 0 $own]
  set limit [expr {round($max_gap * $dbu)}]
  set overlap_min [expr {round($min_overlap * $dbu)}]
  set min_step [expr {max([$layer getMinStep], [$layer getWidth])}]
  set swire ""
  set bridges 0
  set count [llength $own]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $own $i] ax0 ay0 ax1 ay1
    # The nearest shape that begins after this one ends, within the gap, at an overlapping height.
    set best ""
    for {set j 0} {$j < $count} {incr j} {
      lassign [lindex $own $j] bx0 by0 bx1 by1
      if {$bx0 <= $ax1 || $bx0 - $ax1 > $limit} {
        continue
      }
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$high - $low < $overlap_min} {
        continue
      }
      if {$best eq "" || $bx0 < [lindex $best 2]} {
        set best [list $ax1 $low $bx0 $high $by0 $by1]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best llx lly urx ury by0 by1
    # Where the two shapes' edges differ by less than the minimum step, the bridge's edge moves
    # one step inside both, so that each step between the bridge and a shape is 0 or at least
    # the minimum step.
    set top_step [expr {abs($ay1 - $by1)}]
    if {$top_step > 0 && $top_step < $min_step} {
      set ury [expr {$ury - $min_step}]
    }
    set bottom_step [expr {abs($ay0 - $by0)}]
    if {$bottom_step > 0 && $bottom_step < $min_step} {
      set lly [expr {$lly + $min_step}]
    }
    if {$ury - $lly < $overlap_min} {
      continue
    }
    # An own shape already spanning the gap at that height needs no bridge.
    set covered 0
    foreach rect $own {
      lassign $rect ox0 oy0 ox1 oy1
      if {$ox0 <= $llx && $ox1 >= $urx && $oy0 <= $lly && $oy1 >= $ury} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set clear 1
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < $urx + $spacing && $ox1 > $llx - $spacing && $oy0 < $ury + $spacing && $oy1 > $lly - $spacing} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    if {$swire eq ""} {
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    # The bridge reaches 0.2 um into both shapes, so that it overlaps them instead of abutting.
    set reach [expr {round(0.2 * $dbu)}]
    set llx [expr {$llx - $reach}]
    set urx [expr {$urx + $reach}]
    odb::dbSBox_create $swire $layer $llx $lly $urx $ury STRIPE
    lappend own [list $llx $lly $urx $ury]
    incr bridges
  }
  puts "bridge_offset_straps: $bridges bridges for $net_name on $layer_name"
  return $bridges
}

foreach net_name [list $ground $engine_supply] {
  bridge_offset_straps $net_name M8 8.0 0.5
}

# EAST ARM
# VDD reaches the north end of the 8.1 um east arm only along the arm, on one M9 strap that
# pdngen clips to 0.8 um. A trial analysis read a 6.6% drop at that end at 1.25 times full
# power. The strap is widened on both sides up to the spacing of wide M9 wires (1.0 um) from
# any other net and to the layer's widest wire, and its west edge is lined up with a strap of
# its own net within reach, so that the joined shapes leave no small step.
proc widen_arm_strap {net_name layer_name arm_box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [expr {round(1.08 * $dbu)}]
  set own {}
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$net getName] eq $net_name} {
          lappend own $rect
        } else {
          lappend others $rect
        }
      }
    }
  }

  set strap ""
  foreach rect $own {
    lassign $rect x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    if {$middle > [$arm_box xMin] && $middle < [$arm_box xMax] && $y1 - $y0 > ([$arm_box yMax] - [$arm_box yMin]) / 2} {
      set strap $rect
    }
  }
  if {$strap eq ""} {
    error "no $net_name strap on $layer_name along the east arm"
  }
  lassign $strap x0 y0 x1 y1

  set left 0
  set right [[$block getDieArea] xMax]
  foreach rect $others {
    lassign $rect ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 - $spacing || $oy0 >= $y1 + $spacing} {
      continue
    }
    if {$ox1 <= $x0} {
      set left [expr {max($left, $ox1 + $spacing)}]
    } elseif {$ox0 >= $x1} {
      set right [expr {min($right, $ox0 - $spacing)}]
    } else {
      error "$layer_name shape of another net over the $net_name strap of the east arm"
    }
  }
  foreach rect $own {
    lassign $rect ox0 oy0 ox1 oy1
    if {$oy1 > $y0 && $oy0 < $y1 && $ox0 < $left && $ox1 > $left && $left - $ox0 < $spacing / 2} {
      set left $ox0
    }
  }
  set left [expr {min($left, $x0)}]
  set right [expr {max($right, $x1)}]
  # No wider than the layer allows: the LEF gives M9 no limit, but the deck allows 2.0 um
  # (M9.W.5, which sign-off flagged on run r10's strap of 2.24 um).
  set widest [expr {[$layer hasMaxWidth] ? [$layer getMaxWidth] : round(2.0 * $dbu)}]
  if {$right - $left > $widest} {
    set right [expr {max($x1, $left + $widest)}]
    if {$right - $left > $widest} {
      set left [expr {$right - $widest}]
    }
  }

  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $layer $left $y0 $right $y1 STRIPE
  puts [format "widen_arm_strap: %s on %s from %.3f to %.3f um wide" $net_name $layer_name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($right - $left) / double($dbu)}]]
}

set arm_box ""
foreach area [[$block findRegion PD_AON] getBoundaries] {
  if {$arm_box eq "" || [$area yMax] - [$area yMin] > [$arm_box yMax] - [$arm_box yMin]} {
    set arm_box $area
  }
}
widen_arm_strap $aon_supply M9 $arm_box

foreach net [list $aon_supply $engine_supply $ground] {
  check_power_grid -net $net
}

# BUMPS
# A 50 um bump array is anchored on the corner block, where the site above the base macro
# lies wholly on PD_AON. The row of that site straddles the top edge of the south arm, and
# the column above it lies wholly on the engine. The two sites that cover most of PD_AON
# (the corner site and its west neighbour on the south arm) are VDD, and the others
# alternate VDD_ENG and VSS. Each bump is fed at the M9 straps of its net under its pad.
set bump_pitch 50.0
set pad_size 16.0
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set aon_region [$block findRegion PD_AON]

set base [$block findInst [lindex $base_macros 0]]
set base_box [$base getBBox]
set base_x [expr {([$base_box xMin] + [$base_box xMax]) / 2.0 / $dbu}]
set base_y [expr {([$base_box yMin] + [$base_box yMax]) / 2.0 / $dbu}]

set corner_box ""
foreach area [$aon_region getBoundaries] {
  if {[$area yMin] > [$core yMin] && ($corner_box eq "" || [$area yMin] < [$corner_box yMin])} {
    set corner_box $area
  }
}
set anchor_x [expr {[$corner_box xMin] / double($dbu) + $pad_size / 2 + 0.92}]
set anchor_y [expr {[$corner_box yMin] / double($dbu)}]

proc overlap {a_llx a_lly a_urx a_ury b_llx b_lly b_urx b_ury} {
  set width [expr {min($a_urx, $b_urx) - max($a_llx, $b_llx)}]
  set height [expr {min($a_ury, $b_ury) - max($a_lly, $b_lly)}]
  return [expr {($width > 0 && $height > 0) ? $width * $height : 0.0}]
}

set sites {}
for {set column 0} {$anchor_x - $column * $bump_pitch - $pad_size / 2 >= 0} {incr column} {
  for {set row 0} {$anchor_y + $row * $bump_pitch + $pad_size / 2 <= $die_height} {incr row} {
    set x [expr {$anchor_x - $column * $bump_pitch}]
    set y [expr {$anchor_y + $row * $bump_pitch}]
    set cover 0.0
    foreach area [$aon_region getBoundaries] {
      set cover [expr {$cover + [overlap [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] \
        [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}] \
        [expr {[$area xMin] / double($dbu)}] [expr {[$area yMin] / double($dbu)}] \
        [expr {[$area xMax] / double($dbu)}] [expr {[$area yMax] / double($dbu)}]]}]
    }
    set distance [expr {hypot($x - $base_x, $y - $base_y)}]
    lappend sites [list $column $row $x $y $cover $distance]
  }
}

set ranked [lsort -real -increasing -index 5 $sites]
set ranked [lsort -real -decreasing -index 4 $ranked]
set vdd_sites [lrange $ranked 0 1]
set nearest_vdd [lindex [lsort -real -index 5 $vdd_sites] 0 5]
if {$nearest_vdd > 60.0} {
  error "base macro is [format %.1f $nearest_vdd] um from the nearest VDD bump, over 60 um"
}

set m9 [[ord::get_db_tech] findLayer M9]
set tsv [open $reports_dir/bumps.tsv w]
puts $tsv "bump\tnet\tx_um\ty_um"
set summary [open $reports_dir/bumps.txt w]
foreach site [lsort -index 1 -integer [lsort -index 0 -integer $sites]] {
  lassign $site column row x y cover distance
  set name "bump_${column}_${row}"
  if {[lsearch -exact $vdd_sites $site] >= 0} {
    set net_name $aon_supply
  } elseif {($column + $row) % 2 == 0} {
    set net_name $engine_supply
  } else {
    set net_name $ground
  }
  set pad [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]]
  set points 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} {
        continue
      }
      set llx [expr {max([lindex $pad 0], [$box xMin] / double($dbu))}]
      set lly [expr {max([lindex $pad 1], [$box yMin] / double($dbu))}]
      set urx [expr {min([lindex $pad 2], [$box xMax] / double($dbu))}]
      set ury [expr {min([lindex $pad 3], [$box yMax] / double($dbu))}]
      if {$urx - $llx < 0.5 || $ury - $lly < 0.5} {
        continue
      }
      puts $tsv [format "%s\t%s\t%.3f\t%.3f" $name $net_name [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
      incr points
    }
  }
  if {$points == 0} {
    error "bump $name ($net_name) has no $net_name strap on M9 under its pad"
  }
  puts $summary [format "%-12s %-8s %8.2f %8.2f %3d feed points" $name $net_name $x $y $points]
}
close $tsv
puts $summary [format "VDD sites: %s, base macro %.1f um from the nearer" \
  [join [lmap site $vdd_sites {format "bump_%d_%d" [lindex $site 0] [lindex $site 1]}] " and "] $nearest_vdd]
close $summary

write_db $build_dir/3_pdn.odb
