source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] legalize.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

# LIBRARIES AND CORNERS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library [liberty_files $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/6_dplace.odb
read_constraints
set_parasitics
# SLVT is allowed from here on, where repair needs it.
set_dont_use $dont_use

set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 to M7, so it is
# estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SCAN ENABLE
# Placement leaves scan_en unbuffered with about 26,000 loads, because the functional SDC
# holds it at 0 and the repair passes over a constant net. Its buffer tree is built here
# with the case analysis lifted for the time of the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable_cells [assign_new_cells]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops that they talk to. Their clock pins are taken off before the tree is built and put
# on a leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms {}
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [$iterm getNet]
    lappend iterms $iterm
    $iterm disconnect
  }
  if {[llength $iterms] > 0} {
    lappend macro_clocks $iterms $root
  }
}

# CLOCK TREES
# The root gate drives the whole engine tree, and the ICGx1 of the RTL reached a slew of
# 330 ps there. It is sized up.
set root_gate [$block findInst u_aon_ctrl.u_root_gate.u_cell]
if {$root_gate eq "NULL" || ![$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]]} {
  error "no root clock gate to size up"
}

# CLOCK GATE COPIES
# The tree builder spaces a small tree's buffers evenly over the bounding box of its sinks.
# Where an output slice's registers lie partly in the channel and partly at the east edge,
# its leaf buffers stood between the two, up to 90 um from their registers, and 56 clock
# pins were over 60 ps at the typical corner (run r15, placement estimates). An engine gate
# whose registers fall into groups more than gate_gap apart gets a copy on the same clock,
# enable and test-enable nets for each further group, placed in the middle of its group.
set gate_gap 20.0
set dbu [$block getDbUnitsPerMicron]
proc sink_groups {sinks gap} {
  set best_gap 0
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$width > $best_gap} {
        set best_gap $width
        set best [list $sorted $i]
      }
    }
  }
  if {$best_gap <= $gap} {
    return [list $sinks]
  }
  lassign $best sorted cut
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $gap] [sink_groups [lrange $sorted $cut end] $gap]]
}

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]] || $gate eq $root_gate || [instance_domain $gate] ne "PD_ENG"} {
    continue
  }
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks [expr {$gate_gap * $dbu}]]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  # The gate keeps its largest group. Run r17 left the first group in x with its gate, a
  # single register of output slice 7 whose clock pin then met 51 um of wire (112 ps at the
  # typical corner), since the tree builder does not move a gate with one sink.
  set largest 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
      set largest $index
    }
  }
  foreach group [lreplace $groups $largest $largest] {
    incr gate_copies
    set name [$gate getName]_copy$gate_copies
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    [$block findGroup PD_ENG] addInst $copy
  }
}
puts "cts: $split_gates clock gates split, $gate_copies copies"

# The tree builder moves each clock gate to the middle of its sinks. The always-on gates
# (the root gate above all) would land in the engine, so they are held in place.
set held_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [instance_domain $inst] eq "PD_AON"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
# The tree builder gives the root net of every gated branch a double-spacing rule. With
# over a thousand gates the global router then spent its passes taking the rules off
# one batch at a time, so no rule is applied.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# ALWAYS-ON LEAF BUFFERS
# The tree builder puts the leaf buffers of the always-on branch between the sinks of its
# branch, which span the L of PD_AON, so many land over the engine, and the legalizer then
# moves them to the nearest always-on row: on run r9's tree, leaf buffers for the east arm's
# registers stood at the top of the south arm, up to 123 um from their sinks, and 67 clock
# pins read a slew over 60 ps at the typical corner (placement estimates, up to 133 ps).
# Each always-on leaf buffer (a new buffer that drives no buffer and at least one register of
# PD_AON, so that it joins PD_AON below) goes to the middle of its sinks first; the legalizer finds
# the nearest always-on site from there. The tree stage on r9's placement then moved 29
# buffers and left 34 pins over 60 ps (the rest on the DMA output slices' gated clocks, whose
# sinks span up to 130 um), with setup, hold and the arrival spread of the clk port registers
# unchanged (0.0 ps, +9.9 ps, 75.5 ps at the slow corner, placement estimates).
#
# A leaf whose sinks lie in groups more than gate_gap apart is split as the engine gates are
# above: the buffer keeps its largest group, and each further group gets a buffer of the same
# cell on the same input net, in the middle of that group. On run r31's tree one leaf served
# drain_count in the south arm and three clamp_open copies on the east arm, 157 um apart, from
# a buffer left between them, and sign-off read 81.6 ps of clock slew at the typical corner on
# the clamp copies. On r31's placement (trial t3) the split took those pins from 74.6 ps to
# under 50 ps (typical corner, placement estimates), but left them as late as before.
set leaves {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match BUF* $master_name] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set leaf 1
  set always_on 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match BUF* [[$sink getMaster] getName]]} {
      set leaf 0
      break
    }
    if {[$sink getGroup] ne "NULL" && [[$sink getGroup] getName] eq "PD_AON"} {
      set always_on 1
    }
    lassign [$sink getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {$leaf && $always_on && [llength $sinks] > 0} {
    lappend leaves $inst $sinks
  }
}
proc group_middle {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
set centred 0
set leaf_copies 0
foreach {inst sinks} $leaves {
  set groups [sink_groups $sinks [expr {$gate_gap * $dbu}]]
  set largest 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
      set largest $index
    }
  }
  $inst setLocation {*}[group_middle [lindex $groups $largest]]
  incr centred
  set feed [[$inst findITerm A] getNet]
  foreach group [lreplace $groups $largest $largest] {
    incr leaf_copies
    set name [$inst getName]_copy$leaf_copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[group_middle $group]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $centred always-on leaf buffers moved to the middle of their sinks, $leaf_copies copies for further sink groups"

# FAR ALWAYS-ON LEAVES
# The tree builder's upper levels of the always-on branch stand on the south arm, where the
# delay chain that balances the branch with the engine's gated tree ends. On run r31's tree
# the leaf buffers of the east arm's clamp_open copies hung 137 um of wire from their
# level-3 buffer on the south arm: 106 ps of slew at their inputs and 70 ps of wire delay at
# the slow corner (placement estimates), so the clamp copies, which drive output ports,
# came about 30 ps after the other always-on registers, and sign-off read a port register
# skew of 60.6 ps at SS against 55.6 ps. Splitting the leaf above does not shorten that wire.
# Each always-on leaf buffer more than far_wire from the buffer that drives it is fed instead
# from a repeater halfway between that buffer and the far leaves (the legalizer takes it to
# the nearest always-on site), and the repeater takes its clock from the net, on the path
# from the driver up to the root, at which the far leaves' clock arrives nearest to the
# mean arrival at the other always-on leaf buffers of the same clock (slow corner, placement
# estimates). On r31's placement (trial t4) the two repeaters took the clock two and three
# levels up; the clamp copies' clock pins came 69 ps earlier and read under 50 ps of slew
# at the typical corner (74.6 ps before), while the other always-on registers came about
# 8 ps later, since the taps load the upper nets.
set far_wire 60.0
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc leaf_clock {inst} {
  return [lsort [lmap clock [get_property [get_pins [$inst getName]/A] clocks] {get_name $clock}]]
}
proc leaf_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}
set aon_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  set always_on 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match BUF* [[$sink getMaster] getName]]} {
      set leaf 0
      break
    }
    if {[$sink getGroup] ne "NULL" && [[$sink getGroup] getName] eq "PD_AON"} {
      set always_on 1
    }
  }
  if {$leaf && $always_on} {
    lappend aon_leaves $inst
  }
}
set far_feeds [dict create]
set near_leaves {}
foreach inst $aon_leaves {
  set feed [[$inst findITerm A] getNet]
  set driver [clock_net_driver $feed]
  if {$driver eq "NULL"} {
    lappend near_leaves $inst
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_wire * $dbu} {
    dict lappend far_feeds [$feed getName] $inst
  } else {
    lappend near_leaves $inst
  }
}
set repeaters {}
if {[dict size $far_feeds] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  dict for {feed_name far} $far_feeds {
    set feed [$block findNet $feed_name]
    set same_clock {}
    foreach inst $near_leaves {
      if {[leaf_clock $inst] eq [leaf_clock [lindex $far 0]]} {
        lappend same_clock $inst
      }
    }
    set near_arrival [leaf_arrival $same_clock]
    set driver [clock_net_driver $feed]
    set before [leaf_arrival $far]
    set sum_x 0
    set sum_y 0
    foreach inst $far {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [$driver getLocation] driver_x driver_y
    set name [$driver getName]_far
    set repeater [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    foreach inst $far {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
    }
    $repeater setLocation [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    $repeater setPlacementStatus PLACED
    # Taps: the feed, then the input net of each buffer above it.
    set taps [list $feed]
    set tap_driver $driver
    while {[llength $taps] < 8 && $tap_driver ne "NULL" && [string match BUF* [[$tap_driver getMaster] getName]]} {
      set above [[$tap_driver findITerm A] getNet]
      if {$above eq "NULL"} {
        break
      }
      lappend taps $above
      set tap_driver [clock_net_driver $above]
    }
    set best ""
    foreach tap $taps {
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $tap
      estimate_parasitics -placement
      set arrival [leaf_arrival $far]
      set miss [expr {abs($arrival - $near_arrival)}]
      puts [format "cts: far leaves of %s fed through %s from %s: %.1f ps (other always-on leaves %.1f ps)" \
        $feed_name $name [$tap getName] $arrival $near_arrival]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap $arrival]
      }
      # Each tap up the path comes earlier than the one below it.
      if {$arrival <= $near_arrival} {
        break
      }
    }
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect [lindex $best 1]
    lappend repeaters [format "%s: %d leaves, fed from %s, %.1f ps at the leaf inputs, was %.1f ps" \
      $name [llength $far] [[lindex $best 1] getName] [lindex $best 2] $before]
  }
}
puts "cts: [llength $repeaters] repeaters for far always-on leaves: [join $repeaters {; }]"

# Each macro gets a clock buffer of its own, placed beside the leaf buffer nearest to its
# clock pins and driven from the same net, so that its edge comes with that of the
# registers around it. A leaf buffer drives registers, and a clock gate ends the search,
# so that the buffer keeps the gating of the macro's clock. Placed at the pins instead, the
# buffer loaded the feeding net with the long wire and clocked the macros 50 to 80 ps late.
proc leaf_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [$output getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set master_name [[[$load getInst] getMaster] getName]
        if {![string match BUF* $master_name] && ![string match ICG* $master_name]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend found $inst
      }
      lappend pending $output
    }
  }
  return $found
}

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_wire_limit 20
set dbu [$block getDbUnitsPerMicron]
set hung {}
foreach {iterms root} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    set feed $root
  } else {
    set feed [[[lindex $best 1] findITerm A] getNet]
    lassign [[lindex $best 1] getLocation] x y
  }
  set macro [[lindex $iterms 0] getInst]
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clk]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net

  # A macro far from every leaf gets a second buffer at its pins. Bank 1 low lay 61 um from
  # its leaf in run r16, and the long wire gave its clock pin 113 ps of slew at the typical
  # corner against the registers' 60 ps.
  set distance [expr {($best eq "" ? 0 : [lindex $best 0]) / double($dbu)}]
  if {$distance > $macro_wire_limit} {
    set pin_buffer [odb::dbInst_create $block $macro_buffer ${name}_pin]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    $pin_buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm A] connect $clock_net
    set clock_net [odb::dbNet_create $block ${name}_pin_clk]
    $clock_net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $clock_net
  }
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  lappend hung [format "%-56s %-32s %8.1f" [$macro getName] [$feed getName] $distance]
}


# TREE CELLS INTO THEIR DOMAINS
# A tree cell serves the registers below it. A dummy load has no output, and
# assign_new_cells would count it as an always-on load and pull its whole branch into
# PD_AON, so the tree is walked here instead. A buffer joins PD_ENG when every sink below
# it is in PD_ENG, and a dummy load joins the domain of the buffer that drives it.
proc sink_domain {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  return [instance_domain $inst]
}

# The net that a new cell drives, else the first net on any of its pins, else NULL. A cell
# without a Y pin, or with nothing on it, must not stop the stage: runs r6b and r7 stopped
# here with "invalid command name NULL".
proc cell_net {inst} {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    return [$output getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc branch_domain {net} {
  global branch_memo
  set name [$net getName]
  if {[info exists branch_memo($name)]} {
    return $branch_memo($name)
  }
  set domain PD_ENG
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$output ne "NULL" && [branch_domain $output] ne "PD_ENG"} {
        set domain PD_AON
      }
    } elseif {[sink_domain $inst] ne "PD_ENG"} {
      set domain PD_AON
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    set domain PD_AON
  }
  return [set branch_memo($name) $domain]
}

set tree_cells [dict create PD_AON 0 PD_ENG 0]
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    lappend new_cells $inst
  }
}
set unconnected {}
foreach inst $new_cells {
  set net [cell_net $inst]
  if {$net eq "NULL"} {
    lappend unconnected "[$inst getName] ([[$inst getMaster] getName])"
    set domain [instance_domain $inst]
  } else {
    set domain [branch_domain $net]
  }
  [$block findGroup $domain] addInst $inst
  dict incr tree_cells $domain
}
puts "cts: [llength $unconnected] new cells with no net joined the domain of their place: $unconnected"
legalize

# SCAN ENABLE, WITH THE GATE COPIES
# The gate copies above join the test-enable nets that the first repair had buffered for the
# gates alone, and stand up to 100 um from them. On run r24's final layout sign-off read a
# slew over 0.32 ns at SS on 160 scan-enable pins of output-stage gates and their copies (worst
# 0.496 ns at u_engine.u_stage_buf.g_out[6].u_out_gate.u_cell_copy5/SE). The scan-enable
# nets are repaired again here, with the copies in place and the case analysis lifted as above.
# The repair leaves clock nets alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
dict for {domain count} [assign_new_cells] {
  dict incr scan_enable_cells $domain $count
}
legalize

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The last-gasp pass of setup repair updates the whole timing graph for each failing
# endpoint. With thousands of them it ran for over 20 minutes without a gain, so it is
# skipped.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

# Hold is repaired with a margin at every corner, since the fast corner binds the flops and
# the macro inputs want about 50 ps at each corner. Most misses are scan inputs whose
# neighbour on the chain hangs on another gated branch. The platform bars the HB delay
# cells with the other xp cells, and they are freed here, since one of them gives the
# delay of several plain buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10

set repair_cells [assign_new_cells]
set supplies [connect_supplies]
legalize
check_placement -verbose

# REPORTS
estimate_parasitics -placement
utilization_report $reports_dir/cts.txt
set report [open $reports_dir/cts.txt a]
foreach domain {PD_AON PD_ENG} supply [list $aon_supply $engine_supply] {
  puts $report [format "%-36s %12d" "Scan enable buffers in $domain" [dict get $scan_enable_cells $domain]]
  puts $report [format "%-36s %12d" "Tree cells in $domain" [dict get $tree_cells $domain]]
  puts $report [format "%-36s %12d" "Repair cells in $domain" [dict get $repair_cells $domain]]
  puts $report [format "%-36s %12d" "Instances on $supply" [dict get $supplies $domain]]
}
puts $report [format "%-36s %12.1f" "Setup WNS, slow (ps)" [sta::worst_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Setup TNS, slow (ps)" [sta::total_negative_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Hold WNS, fast (ps)" [sta::worst_slack -corner fast -min]]
puts $report [format "%-36s %12.1f" "Hold WNS, slow (ps)" [sta::worst_slack -corner slow -min]]
puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
puts $report "\nMacro clock buffers, the net that feeds them, and the distance to the nearest leaf buffer (um)"
puts $report [join $hung \n]
close $report

set timing $reports_dir/cts_timing.txt
report_clock_skew -setup -scenes slow -digits 1 > $timing
report_clock_skew -hold -scenes fast -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $build_dir/7_cts.odb
