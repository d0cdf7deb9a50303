source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# CORE SIZE
# The outline was frozen with the RTL: run r14's die, which its routed layout filled to 53%. The
# core is (10 + 25 j) sites by (2 + 3 j) row pairs with j = 155, inside a margin of four rows
# (1.08 um), so the die is 1.2 times as high as wide.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.27
set margin 1.08
set step 155
set core_width [expr {(10 + 25 * $step) * $site_width}]
set core_height [expr {(2 + 3 * $step) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

# POWER DOMAINS
# PD_AON is an L of a south arm (S) and an east arm (E), widened at their corner into a block
# (K) that holds the upright base macro. The engine is a west part (W) and a column above
# the corner block (N), two rectangles because pdngen takes no other region shape. Between
# the domains a band of one row pair (horizontal edges) or ten sites (vertical edges) has no
# rows, so that no rail, well or cell row is shared by VDD and VDD_ENG.
set arm_height 24.3                    ;# 45 row pairs
set arm_width 8.1                      ;# 150 sites
set corner_width 25.92                 ;# base macro, its pin channel and a bump pad
set corner_height 42.12                ;# flush with the base macro top, no short rows over it
set domain_gap 0.54

set arm_top [expr {$y0 + $arm_height}]
set east_left [expr {$x1 - $arm_width}]
set corner_left [expr {$x1 - $corner_width}]
set corner_top [expr {$y0 + $corner_height}]
set engine_bottom [expr {$arm_top + $domain_gap}]
set engine_right [expr {$east_left - $domain_gap}]
set west_right [expr {$corner_left - $domain_gap}]

set aon_boxes [list \
  [list $x0 $y0 $x1 $arm_top] \
  [list $corner_left $arm_top $x1 $corner_top] \
  [list $east_left $corner_top $x1 $y1]]
set engine_boxes [list \
  [list $x0 $engine_bottom $west_right $y1] \
  [list $west_right [expr {$corner_top + $domain_gap}] $engine_right $y1]]

proc create_domain {name boxes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box llx lly urx ury
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  }
  return [odb::dbGroup_create $region $name]
}

set aon_group [create_domain PD_AON $aon_boxes]
set engine_group [create_domain PD_ENG $engine_boxes]

# Cells that synthesis made after flattening (insbuf buffers, hilomap ties, the top's own
# ABC cells) have generated names such as _123_, which say nothing of the logic they serve.
# They are grouped last, by new_cell_domain: a cell driven from PD_ENG is in PD_ENG, and so is
# one whose loads are all in PD_ENG. Every other cell follows the engine name rule.
set engine_cells 0
set aon_cells 0
set generated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend generated $inst
  } elseif {[string match $engine_pattern [$inst getName]]} {
    $engine_group addInst $inst
    incr engine_cells
  } else {
    $aon_group addInst $inst
    incr aon_cells
  }
}
set generated_counts [assign_new_cells]
puts "floorplan: [llength $generated] cells with generated names grouped by the logic they serve: $generated_counts"
incr engine_cells [dict get $generated_counts PD_ENG]
incr aon_cells [dict get $generated_counts PD_AON]

# Rows are removed from the bands between the domains. A row that crosses a band is split,
# so that each part gets its own end taps. Where the two engine rectangles meet, one site is
# taken out of each row, because the detailed placer joins abutting rows and would place
# cells across the edge, which check_placement rejects.
proc clear_rows {llx lly urx ury} {
  set left [dbu $llx]
  set right [dbu $urx]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $lly] || [$box yMax] > [dbu $ury] || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$left - $row_left >= $width} {
      odb::dbRow_create $::block ${name}_a $site $row_left $y $orient HORIZONTAL \
        [expr {($left - $row_left) / $width}] $width
    }
    if {$row_right - $right >= $width} {
      odb::dbRow_create $::block ${name}_b $site $right $y $orient HORIZONTAL \
        [expr {($row_right - $right) / $width}] $width
    }
  }
}

clear_rows $x0 $arm_top $west_right $engine_bottom
clear_rows $west_right $arm_top $corner_left [expr {$corner_top + $domain_gap}]
clear_rows $corner_left $corner_top $engine_right [expr {$corner_top + $domain_gap}]
clear_rows $engine_right $corner_top $east_left $y1
clear_rows $west_right [expr {$corner_top + $domain_gap}] [expr {$west_right + $site_width}] $y1

# MACROS
# Macros may only be R0, R180, MX or MY. The fakeram pins all lie on the left edge, so R0
# faces them west and MY faces them east.
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "no $master_name instance matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# A macro goes where its pins lie on M4 tracks, rounded down or up from the location asked,
# so that stacked macros and core edges are never overlapped.
proc place {name x y orient rounding} {
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  set pin_offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getGeometry]
      set pin_offset [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
      break
    }
  }
  set target [expr {[dbu $y] + $pin_offset}]
  set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set chosen ""
  foreach track $tracks {
    if {$rounding eq "down" && $track <= $target} {
      set chosen $track
    } elseif {$rounding eq "up" && $track >= $target} {
      set chosen $track
      break
    }
  }
  set y [um [expr {$chosen - $pin_offset}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set engine_left $x0
set engine_center [expr {($engine_left + $engine_right) / 2}]

# Base macro, upright in the corner block, flush with the south and east core edges
set base [find_macros fakeram_256x64 u_base_table.*]
lassign [macro_size $base] base_width base_height
place $base [expr {$x1 - $base_width}] $y0 R0 up

# Staging banks: bank 0 mirrored at the west core edge and bank 1 at the east edge of the
# engine's west part, both at the north edge, so that all pins face one channel between the
# columns. With a 21.6 um channel, the stage buffer's 4,400 um2 of cells spread round the
# columns, and global routing overflowed by 97,000 on M2, M4 and M6 over and beside them. The
# channel now holds the stage buffer, and no bus crosses a bank: the response and DMA pins
# lie below the banks. Data bits 255:0 are in the top row and 511:256 below it.
# The lower bank stands two rows below the upper one. Abutted, the upper bank's lowest pin
# (read data bit 0 on M4) lay within M4 spacing of the lower bank's obstruction, and these
# were the last two router violations of run r22.
lassign [macro_size [lindex [find_macros fakeram7_64x256 *u_bank0_lo.*] 0]] stage_width stage_height
set stage_gap 0.54
set stage_left $x0
set stage_right [expr {$west_right - $stage_width}]
set stage_top [expr {$y1 - $stage_height}]
set stage_bottom [expr {$y1 - 2 * $stage_height - $stage_gap}]
foreach {bank left orient} [list bank0 $stage_left MY bank1 $stage_right R0] {
  set upper [find_macros fakeram7_64x256 *u_${bank}_lo.*]
  place $upper $left $stage_top $orient down
  set top_edge [um [[[$block findInst $upper] getBBox] yMin]]
  place [find_macros fakeram7_64x256 *u_${bank}_hi.*] $left [expr {$top_edge - $stage_gap - $stage_height}] $orient down
}

# No rows in the column between bank 1 and the east arm. In run r3 global placement put about
# 1,700 stage-buffer cells and 130 DMA output flops there, and their nets crossed the bank on
# M6, the only horizontal layer over it: global routing overflowed over the bank's whole
# width. The column keeps its rows below the banks, where the DMA output stage sits by its
# pins.
set bank1_bottom [um [[[$block findInst [find_macros fakeram7_64x256 *u_bank1_hi.*]] getBBox] yMin]]
clear_rows $west_right $bank1_bottom $engine_right $y1

# Cursor and byte-count row, south centre on the south arm. Two pairs face each other across
# a channel, and the backs of the middle two abut.
set cursor_channel 12.96
set cursors [find_macros fakeram_256x64 *u_cursor.u_cursor_mem*]
set count [find_macros fakeram7_256x32 *u_byte_count.*]
lassign [macro_size [lindex $cursors 0]] cursor_width cursor_height
lassign [macro_size $count] count_width count_height
set row_width [expr {3 * $cursor_width + $count_width + 2 * $cursor_channel}]
set x [expr {$engine_center - $row_width / 2}]
foreach name [concat $cursors $count] orient {MY R0 MY R0} channel [list $cursor_channel 0 $cursor_channel 0] {
  lassign [macro_size $name] width height
  place $name $x $engine_bottom $orient up
  set x [expr {$x + $width + $channel}]
}

# Tag macros, west third, stacked at mid height between the corner block and the staging
# banks with their pins facing east toward the response pipeline. The strip to their west
# holds the R0 registers at the pins.
set r0_strip 16.2
set tags [find_macros fakeregfile_128x64 *u_tag_table.g_tag_mem*]
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set y [expr {($corner_top + $stage_bottom) / 2 - [llength $tags] * $tag_height / 2}]
foreach name $tags {
  place $name [expr {$x0 + $r0_strip}] $y MY up
  set y [um [[[$block findInst $name] getBBox] yMax]]
}

# KEEP-OUTS
# A soft blockage in front of each pin edge keeps global placement out, so that the hold
# buffers of the macro inputs (about five each) find room there later. Run r5 gave the
# staging banks hard blockages of 10 um instead: the end caps that tapcell puts at the row
# ends inside them failed the detailed placer's row check (DPL-0033), so they stay soft.
set pin_keepout 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set left [expr {[$box xMin] - [dbu $pin_keepout]}]
    set right [$box xMin]
  } else {
    set left [$box xMax]
    set right [expr {[$box xMax] + [dbu $pin_keepout]}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# PINS
# Pins are spread evenly over a span of one edge, in the order given, alternating over the
# layers given, each on a routing track of its layer.
proc place_edge_pins {names side start end layers} {
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the $side edge"
  }
  set pitch [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set position [dbu [expr {$start + ($index + 0.5) * $pitch}]]
    if {$side eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $position) < abs($best - $position)} {
        set best $track
      }
    }
    set width [um [$layer getWidth]]
    switch $side {
      west  { set location [list 0 [um $best]] ; set size [list 0.4 $width] }
      east  { set location [list $::die_width [um $best]] ; set size [list 0.4 $width] }
      south { set location [list [um $best] 0] ; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {[llength $found] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc bits {name from to} {
  set found {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# West: responses, north to south, between the corner block and the staging banks, with the
# header at mid height beside the tag macros, and rsp_ready at the west end of the south arm,
# where it is clamped.
set west_pins [concat [bits rsp_data 0 255] [ports rsp_valid] [ports rsp_hdr*] [bits rsp_data 256 511]]
place_edge_pins [lreverse $west_pins] west [expr {$corner_top}] [expr {$stage_bottom - 1.0}] $pin_layers_horizontal
place_edge_pins [ports rsp_ready] west [expr {$y0 + 8.0}] [expr {$y0 + 16.0}] $pin_layers_horizontal

# East: host writes along the east arm, between the corner block and the staging banks. Each
# 32-bit slice of dma_data has its four byte enables beside it, since one clock gate serves
# both. With the enables together after the data, a slice's registers spanned up to 130 um
# and their clock pins missed the slew limit (run r10).
set east_pins {}
for {set slice 0} {$slice < 16} {incr slice} {
  lappend east_pins {*}[bits dma_data [expr {32 * $slice}] [expr {32 * $slice + 31}]]
  lappend east_pins {*}[bits dma_be [expr {4 * $slice}] [expr {4 * $slice + 3}]]
}
set east_pins [concat $east_pins [ports dma_addr*] [ports dma_valid] [ports dma_ready]]
place_edge_pins [lreverse $east_pins] east [expr {$corner_top + 1.0}] [expr {$stage_bottom - 1.0}] $pin_layers_horizontal

# South: clk at the middle, the register port west of it under reg_port, and requests,
# credits and completions east of it under the cursor row.
set middle [expr {$die_width / 2}]
place_edge_pins [ports clk] south [expr {$middle - 0.5}] [expr {$middle + 0.5}] [lindex $pin_layers_vertical 0]
set south_west_pins [concat [ports pwr_*] [ports reg_rst_n] [ports reg_clk] [ports reg_req] [ports reg_wr] \
  [ports reg_addr*] [ports reg_wdata*] [ports reg_ack] [ports reg_err] [ports reg_rdata*] [ports rst_n]]
place_edge_pins $south_west_pins south [expr {$x0 + 2.0}] [expr {$middle - 1.0}] [lindex $pin_layers_vertical 0]
set south_east_pins [concat [ports req_*] [ports crd_*] [ports cpl_*]]
place_edge_pins $south_east_pins south [expr {$middle + 1.0}] [expr {$corner_left - 1.0}] [lindex $pin_layers_vertical 0]

# Scan ports are on M7, over the other south pins. The 16 engine chains are stitched in
# vertical strips of the engine, each starting and ending at its pair of ports below the
# strip. The two always-on chains run along the south arm and end at its west end.
set scan_layer [lindex $pin_layers_vertical 1]
set strip [expr {($engine_right - $engine_left) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set center [expr {$engine_left + ($chain + 0.5) * $strip}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$center - 1.0}] [expr {$center + 1.0}] $scan_layer
}
place_edge_pins [list {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]}] south [expr {$x0 + 1.0}] [expr {$x0 + 5.0}] $scan_layer
place_edge_pins [concat [ports scan_mode] [ports scan_en]] south [expr {$middle - 4.0}] [expr {$middle - 2.0}] $scan_layer

foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# TAPS
# Taps every 50 um in a row, offset by half that in the next row, keep every cell within
# 25 um of one, inside the kit's 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# Taps join their domain's group, so that the supply connection can follow the group.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set in_aon 0
  foreach area $aon_boxes {
    lassign $area llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      set in_aon 1
    }
  }
  if {$in_aon} {
    $aon_group addInst $inst
  } else {
    $engine_group addInst $inst
  }
}

# REPORT
set report [open $reports_dir/floorplan.txt w]
puts $report [format "%-40s %10.1f" "Synthesized cell area (um2)" $cell_area]
puts $report [format "%-40s %10.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-40s %10.1f" "Synthesized utilization of the core (%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-40s %10.3f x %.3f" "Core (um)" $core_width $core_height]
puts $report [format "%-40s %10.3f x %.3f" "Die (um)" $die_width $die_height]
puts $report [format "%-40s %10.4f" "Die height over width" [expr {$die_height / $die_width}]]
puts $report [format "%-40s %10d" "Cells in PD_ENG" $engine_cells]
puts $report [format "%-40s %10d" "Cells in PD_AON" $aon_cells]
foreach inst [lsort -dictionary [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
  set macro [$block findInst $inst]
  set box [$macro getBBox]
  puts $report [format "%-56s %-18s %-4s %8.3f %8.3f" $inst [[$macro getMaster] getName] [$macro getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $build_dir/2_floorplan.odb
