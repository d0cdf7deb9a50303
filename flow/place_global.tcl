source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_libraries slow
read_db $build_dir/3_pdn.odb
read_constraints
check_setup -verbose
set_parasitics
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, which has the same D, CLK and QN.
# This is done before placement, since the SDFH is 25% wider. Swapped after placement (up to
# run r16), the flops grew by 1,700 um2, most where they are densest, and the sideband register
# file's area reached 66 to 75% of cell area in 10 um bins against about 60% around it. Its
# router violations were 87% of those left after iteration 6 in run r16. The constraints are
# checked first, since the scan inputs stay open until the chains are stitched.
# The masters differ in pin count, so odb cannot swap them in place: the flop is rebuilt
# under its own name, location and group. Synchronizer stages and the reset synchronizers
# (DFFASRHQN, with asynchronous pins that no scan flop has) stay as they are.
proc rebuild {inst master} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] $master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus $status
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $flop
  }
  foreach {term net} $connections {
    [$flop findITerm $term] connect $net
  }
  return $flop
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  if {[regexp {\.u_stage[12]$} [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "no scan twin for $master_name"
  }
  lappend flops [rebuild $inst $scan_master]
}
puts "place_global: [llength $flops] flops swapped for scan flops"

# SIDEBAND ARRAYS
# The stage buffer's sideband register file (128 entries of 79 bits) is placed as two regular
# arrays, one a bank, before global placement. Left to the placer, its flops and read
# multiplexers mixed bit and entry nets, and below bank 1 they filled 83 to 95% of the
# horizontal tracks at the global route, where the detailed router never converged (runs r14 to
# r21, record "Runs r21 to r23"). In an array each bit is a band of four rows with the bank's 64
# entries in index order, so that a bit's write net and its multiplexer tree stay inside the
# band, and the entry clocks run across the bands. Each array sits where the placer put that
# bank's flops in run r21: the even entries in the north channel, the odd ones below bank 1. The
# flops fill 30% of a band, and the multiplexers are left to the placer.
set side_bits 79
set side_band_rows 4
set side_columns 16
set side_pitch 4.536                   ;# 84 sites
set side_origins [dict create 0 {40.5 166.0} 1 {111.4 70.2}]

set side_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\.u_stage_buf\.even_words\\\[([0-9]+)\\\]_reg$} $name -> word]} {
    dict set side_flops 0 [expr {$word / $side_bits}] [expr {$word % $side_bits}] $inst
  } elseif {[regexp {\.u_stage_buf\.g_side\\\[([0-9]+)\\\]\.side\\\[([0-9]+)\\\]_reg$} $name -> entry bit]} {
    dict set side_flops [expr {$entry % 2}] [expr {$entry / 2}] $bit $inst
  }
}

set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set side_placed {}
foreach bank {0 1} {
  if {![dict exists $side_flops $bank] || [dict size [dict get $side_flops $bank]] != 64} {
    error "sideband bank $bank: entries not found in the netlist"
  }
  lassign [dict get $side_origins $bank] origin_x origin_y
  set array_box [list [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}] \
    [expr {round(($origin_x + $side_columns * $side_pitch) * $dbu)}] \
    [expr {round($origin_y * $dbu) + $side_bits * $side_band_rows * $row_height}]]
  lassign $array_box box_xl box_yl box_xh box_yh

  # Rows of the array, and the fixed cells (taps) in them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $box_yl && [$box yMax] <= $box_yh + $row_height && [$box xMin] <= $box_xl && [$box xMax] >= $box_xh} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] < $side_bits * $side_band_rows} {
    error "sideband bank $bank: [llength $rows] full rows under the array, [expr {$side_bits * $side_band_rows}] needed"
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      if {[$box xMax] > $box_xl && [$box xMin] < $box_xh && [$box yMax] > $box_yl && [$box yMin] < $box_yh} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  dict for {index bits} [dict get $side_flops $bank] {
    if {[dict size $bits] != $side_bits} {
      error "sideband bank $bank entry $index: [dict size $bits] bits"
    }
    dict for {bit inst} $bits {
      lassign [lindex $rows [expr {$bit * $side_band_rows + $index % $side_band_rows}]] y row
      set row_x [[$row getBBox] xMin]
      set x [expr {round(($origin_x + ($index / $side_band_rows) * $side_pitch) * $dbu)}]
      set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
      set width [[$inst getMaster] getWidth]
      if {[dict exists $taken $y]} {
        foreach span [lsort -integer -index 0 [dict get $taken $y]] {
          lassign $span left right
          if {$x < $right && $x + $width > $left} {
            set x [expr {$row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width}]
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend side_placed $inst
    }
  }
  puts [format "place_global: sideband bank %d in an array at (%.1f %.1f) to (%.1f %.1f) um" $bank \
    [expr {$box_xl / double($dbu)}] [expr {$box_yl / double($dbu)}] \
    [expr {$box_xh / double($dbu)}] [expr {$box_yh / double($dbu)}]]
}

# GLOBAL ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
# The logic takes about 40% of the free core. At a density of 0.6 the stage buffer packed into
# one cluster in the middle of the north channel, the worst spot of the first layout's global
# route, so the target is 0.5.
# Placement stops at an overflow of 0.05, not the default 0.1. In run r5, 16,000 cells still
# lay over the macros when it stopped at 0.1, the legalizer moved them by 5.8 um on average
# (100 um at most) and packed them against the macro edges, wire length grew by 17%, and
# setup fell from -3.5 ps to -878 ps before repair.
# The placer works one power domain's region at a time, and within a region it sees only the
# fixed cells of that region's group. The macros belong to no group, so in runs r5 and r6 it
# left 15,700 cells over them, which the legalizer then packed against the macro edges (wire
# length +11 to +17%) and global routing overflowed there. Each macro joins the group of its
# domain for the placement alone.
set block [ord::get_db_block]
set joined {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    set domain [expr {[string match $engine_pattern [$inst getName]] ? "PD_ENG" : "PD_AON"}]
    [$block findGroup $domain] addInst $inst
    lappend joined $inst
  }
}
# In a region, the placer counts every site in the bounding box of the region's boxes as free:
# it reads no rows there, only blockages and the group's fixed cells. So the column between
# bank 1 and the east arm, which has no rows, took about half its area in cells in run r7,
# and the legalizer moved them to the nearest rows: the strip in front of bank 1's pins and
# the area below bank 1 went from about 35% to over 100% of cell area there, and held most of
# the detailed router's violations (record "Run r8"). Every part of the engine's boxes that no
# row covers is a placement blockage for global placement alone.
proc rowless_blockages {domain} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set blockages {}
  foreach box [[$block findRegion $domain] getBoundaries] {
    set xl [$box xMin]
    set xh [$box xMax]
    # Free x spans of each band of one row height, bands with equal spans merged
    set open {}
    set open_bottom [$box yMin]
    set bands {}
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend bands $y
    }
    foreach y [concat $bands [list [$box yMax]]] {
      set spans {}
      if {$y < [$box yMax]} {
        set covered {}
        foreach row $rows {
          if {[$row yMin] <= $y && [$row yMax] > $y && [$row xMax] > $xl && [$row xMin] < $xh} {
            lappend covered [list [expr {max([$row xMin], $xl)}] [expr {min([$row xMax], $xh)}]]
          }
        }
        set x $xl
        foreach span [lsort -integer -index 0 $covered] {
          lassign $span left right
          if {$left > $x} {
            lappend spans [list $x $left]
          }
          set x [expr {max($x, $right)}]
        }
        if {$x < $xh} {
          lappend spans [list $x $xh]
        }
      }
      if {$spans ne $open} {
        foreach span $open {
          lappend blockages [odb::dbBlockage_create $block [lindex $span 0] $open_bottom [lindex $span 1] $y]
        }
        set open $spans
        set open_bottom $y
      }
    }
  }
  return $blockages
}
set rowless [rowless_blockages PD_ENG]
set rowless_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach blockage $rowless {
  set box [$blockage getBBox]
  set rowless_area [expr {$rowless_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "place_global: %d blockages over %.1f um2 of the engine's boxes without rows" \
  [llength $rowless] $rowless_area]

# CROWDED AREAS
# The north channel between the staging banks holds the stage buffer's write registers, its
# read buffer and its 128 x 79 sideband register file, beside the banks' pin edges, whose
# pins fill every M4 track. Run r9's router left most of its violations there and below
# bank 1 (x 145 to 170, y 110 to 145 um), at about the cell density of the rest (52.5%
# against 42 to 50%), and raising the placer's own congestion estimate (a reserve of 0.5 for
# it, run r12) left that density at 51.9%. Partial blockages let the placer fill only 70% of
# the sites there, so the logic spreads out of them. On r9's netlist (run r13) the channel's
# cell density after global placement fell from 40.1% to 31.9%, and the router's violations
# after iteration 1 from 60,135 to 27,302, of which the channel holds a fifth. The area below
# and beside bank 1, toward the east pins, keeps most of the rest (record "Runs r11 to r13").
set crowded_density 70
set crowded {}
proc macro_bbox {pattern} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "no macro matches $pattern"
  }
  set box [lindex $boxes 0]
  set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
  foreach box $boxes {
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
  return [list $xl $yl $xh $yh]
}
set core [$block getCoreArea]
lassign [macro_bbox u_engine.u_stage_buf.u_bank0_*] bank0_xl bank0_yl bank0_xh bank0_yh
lassign [macro_bbox u_engine.u_stage_buf.u_bank1_*] bank1_xl bank1_yl bank1_xh bank1_yh
# The channel between the two banks, from their lower edge to the core's top
lappend crowded [odb::dbBlockage_create $block $bank0_xh [expr {min($bank0_yl, $bank1_yl)}] $bank1_xl [$core yMax]]
# Below bank 1, 50 um down and 10 um beyond its west edge
lappend crowded [odb::dbBlockage_create $block [expr {$bank1_xl - 10 * $dbu}] [expr {$bank1_yl - 50 * $dbu}] $bank1_xh $bank1_yl]
foreach blockage $crowded {
  $blockage setMaxDensity $crowded_density
  set box [$blockage getBBox]
  puts [format "place_global: partial blockage (%.1f %.1f) to (%.1f %.1f) um at %d%% of the sites" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $crowded_density]
}

global_placement \
  -overflow 0.05 \
  -timing_driven \
  -routability_driven \
  -density 0.50 \
  -pad_left 1 \
  -pad_right 1

foreach inst $side_placed {
  $inst setPlacementStatus PLACED
}
foreach inst $joined {
  [$inst getGroup] removeInst $inst
}
foreach blockage [concat $rowless $crowded] {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/4_gplace.odb
