source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_libraries slow
read_db $build_dir/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Global placement already swapped every flop that joins a chain for its SDFH twin. The
# flops left as they were are listed with their reason.
set excluded {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend excluded [list [$inst getName] $master_name "reset synchronizer"]
  } elseif {[string match DFFHQN* $master_name]} {
    if {![regexp {\.u_stage[12]$} [$inst getName]]} {
      error "flop [$inst getName] was not swapped for a scan flop"
    }
    lappend excluded [list [$inst getName] $master_name "synchronizer"]
  }
}
puts "scan: [llength $flops] scan flops, [llength $excluded] kept off the chains"

# CLOCKS
# A flop's clock is the port found by walking back from its CLK pin through clock gates and
# buffers. Each clock net is walked once.
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set first [$net getName]
  if {[info exists clock_of_net($first)]} {
    return $clock_of_net($first)
  }
  set clock_of_net($first) [walk_clock $net]
  return $clock_of_net($first)
}

proc walk_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAINS
# Chains 0 to 15 hold the engine flops on the gated clk, chain 16 the always-on flops on clk
# and chain 17 those on reg_clk, so that no chain crosses a domain or a clock.
set groups [dict create engine {} aon_clk {} aon_reg_clk {}]
foreach flop $flops {
  set domain [instance_domain $flop]
  set clock [clock_port [$flop findITerm CLK]]
  switch "$domain $clock" {
    "PD_ENG clk"     { dict lappend groups engine $flop }
    "PD_AON clk"     { dict lappend groups aon_clk $flop }
    "PD_AON reg_clk" { dict lappend groups aon_reg_clk $flop }
    default          { error "flop [$flop getName] in $domain on clock '$clock' fits no chain" }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Along the south arm a chain goes east in the lower half and back west in the upper half.
proc fold_horizontal {insts} {
  set points [lmap inst $insts {concat $inst [center $inst]}]
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  return [lmap point [concat $lower $upper] {lindex $point 0}]
}

# ENGINE CHAINS BY CLOCK GATE
# A shift path between flops under two different clock gates crosses two branches of the
# tree, and a trial tree put 18,900 such paths below their fast-corner hold time. The engine
# flops are therefore taken in pieces that share one clock gate, at most 256 flops each and
# cut by location where a gate has more. The pieces are dealt to 16 vertical strips, and in
# each strip the chain goes up its west pieces and down its east ones.
proc clock_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc piece {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}] [lmap point $points {lindex $point 0}]]
}

set piece_size 256
set gates [dict create]
foreach flop [dict get $groups engine] {
  dict lappend gates [clock_driver $flop] [concat $flop [center $flop]]
}
set pieces {}
dict for {gate points} $gates {
  set count [llength $points]
  if {$count <= $piece_size} {
    lappend pieces [piece $points]
    continue
  }
  set columns [expr {int(ceil(sqrt(double($count) / $piece_size)))}]
  set points [lsort -integer -index 1 $points]
  set column_size [expr {($count + $columns - 1) / $columns}]
  for {set first 0} {$first < $count} {incr first $column_size} {
    set column [lsort -integer -index 2 [lrange $points $first [expr {$first + $column_size - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $piece_size} {
      lappend pieces [piece [lrange $column $start [expr {$start + $piece_size - 1}]]]
    }
  }
}
puts "scan: [dict size $gates] engine clock gates, [llength $pieces] pieces"

set engine_count [llength [dict get $groups engine]]
set strips [dict create]
set dealt 0
foreach piece [lsort -integer -index 0 $pieces] {
  set members [lindex $piece 2]
  set strip [expr {min(15, (2 * $dealt + [llength $members]) * 16 / (2 * $engine_count))}]
  dict lappend strips $strip $piece
  incr dealt [llength $members]
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $strips $chain]} {
    error "scan chain $chain got no engine flops"
  }
  set strip [lsort -integer -index 0 [dict get $strips $chain]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach piece [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] {
    lappend order {*}[lmap point [lsort -integer -index 2 [lmap inst [lindex $piece 2] {concat $inst [center $inst]}]] {lindex $point 0}]
  }
  foreach piece [lsort -integer -decreasing -index 1 [lrange $strip $half end]] {
    lappend order {*}[lmap point [lsort -integer -decreasing -index 2 [lmap inst [lindex $piece 2] {concat $inst [center $inst]}]] {lindex $point 0}]
  }
  lappend chains $chain $order
}
lappend chains 16 [fold_horizontal [dict get $groups aon_clk]]
lappend chains 17 [fold_horizontal [dict get $groups aon_reg_clk]]

# STITCHING
# SDFH has only QN, so each stage inverts what it shifts. scan_out is tied low in the RTL:
# its tie cell goes, and the port is driven by an always-on AND2 of the last flop's QN and
# scan_mode. scan_out so stays 0 in functional use, as the interface specification states,
# and an engine chain's end is isolated while the engine is off (scan_mode is 0 then).
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set out_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set aon_group [$block findGroup PD_AON]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The tie of a scan_out port is a tie cell, maybe behind the buffer that synthesis puts
# before a port. Both go once the port has left the net.
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "net [$net getName] still has a load"
    }
    set cell [$iterm getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $cell
    } elseif {[string match BUF* $master_name]} {
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        remove_tie $input
      }
    } else {
      error "net [$net getName] is driven by [$cell getName], not by a tie"
    }
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set tsv [open $reports_dir/scan_chains.tsv w]
puts $tsv "chain\torder\tinstance"
foreach {chain members} $chains {
  if {[llength $members] == 0} {
    error "scan chain $chain has no flops"
  }

  set net [port_net "scan_in\[$chain\]"]
  set order 0
  foreach flop $members {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $scan_enable
    set net [output_net $flop]
    puts $tsv "$chain\t$order\t[$flop getName]"
    incr order
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  remove_tie $tied
  set gate [odb::dbInst_create $block $out_gate_master "scan_out_gate_$chain"]
  $aon_group addInst $gate
  set port_box [lindex [[lindex [$out getBPins] 0] getBoxes] 0]
  $gate setLocation [$port_box xMin] [$port_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$gate findITerm Y] connect $port_net
  $out connect $port_net
  puts "scan: chain $chain has $order flops"
}
close $tsv

set report [open $reports_dir/scan_excluded.tsv w]
puts $report "instance\tmaster\treason"
foreach entry [lsort -index 0 $excluded] {
  puts $report [join $entry "\t"]
}
close $report

write_db $build_dir/5_scan.odb
