source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_names.tcl]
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
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
set_parasitics
# SLVT and the HB delay cells are allowed, as in the tree step.
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# PARASITICS
# The routed layout's SPEF comes from the extraction session (flow/eco_extract.tcl), since
# a database that has been extracted in a session must not be written from it.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_name}_routed.spef
}
# The port budgets count from the register whose clock arrival is nearest the mean
# (at_mean_arrival), which is chosen when the SDC is read. Read before the SPEF, it was
# chosen on arrivals without wires: on run r27's final layout the flow's budgets then ran
# about 25 ps off sign-off's, with dma_ready paths at -15.4 ps that sign-off read at +10.1 ps
# and dma_data[507] at +24.9 ps where sign-off read -0.6 ps. Read after it, they match.
read_constraints

set block [ord::get_db_block]
set slack_before [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# Every cell's master and place before the change, so that only changed cells move and
# only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Both routers take their layers from set_routing_layers (DRT-0509 for the old options of
# detailed_route), as in the routing stages.
set_routing_layers -signal M2-M7 -clock M4-M7
set repair_error ""
set kept_nets {}
set split_buffers {}
set vt_slack {}
set grt_incremental [expr {$eco_tcl ne "" || $eco_pass != 2}]
set keep_swapped_wires [expr {!$grt_incremental}]
if {$eco_tcl ne ""} {
  global_route -start_incremental
  source $eco_tcl
} elseif {$eco_pass == 2} {
  # THRESHOLD-VOLTAGE SWAPS ON THE ROUTED LAYOUT
  # The second pass only swaps cells for their faster threshold-voltage twins, which have the
  # same outline and pin shapes, so that every wire stays and the router does not run. On run
  # r28 a second pass with the whole repair swapped one load of net9170 (64 loads) from RVT to
  # SLVT; the router took the net's wires up and routed it again, its wire delay to another
  # load rose from 50.7 to 55.4 ps, and an endpoint that the pass had left at +2.5 ps read
  # -3.6 ps at sign-off. The repair estimates the nets of a swapped cell from their
  # placement, so after each round the layout's own SPEF is read again, which gives the slack
  # that sign-off reads, and a further round runs while that slack is below zero.
  # No incremental global route runs here: its end takes up the wires of every net on a
  # swapped cell (trial p2 on r28's first-pass layout left the 18 nets of its four swapped
  # cells without wires). The repair's session sees the design as unrouted, as in the first
  # pass: with the detailed route as its parasitics source, its first swap ended the session
  # in the global router's callback (trial v1 on the same layout). It aims 3 ps above zero;
  # trial v0 went from -1.6 to +2.0 ps with two swaps at a 2 ps aim.
  set vt_margin 3
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  for {set round 0} {$round < 4} {incr round} {
    if {[catch {repair_timing -setup -setup_margin $vt_margin -sequence vt_swap -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_size_down} message]} {
      set repair_error "setup: $message"
      puts "WARNING: threshold-voltage repair stopped: $message"
      break
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/${eco_name}_routed.spef
    }
    set exact [sta::worst_slack -corner slow -max]
    lappend vt_slack [format %.1f $exact]
    puts "eco: threshold-voltage round $round, setup WNS on the layout's own parasitics [format %.2f $exact] ps"
    if {$exact >= 0} {
      break
    }
  }

  # SLEW ON THE LAYOUT'S OWN PARASITICS
  # The first pass's design repair judges slew on placement estimates, which have no via
  # resistance. On run r32 the flow's extraction of the final layout, with the cut layers'
  # resistance as sign-off sets it, read up to 355 ps at SS on the loads of nets that the
  # estimate had put below the repair's aim (drivers u_engine._2477_ and _8767_, BUFx2 with
  # ten loads, and place11512, BUFx6f with 107), against sign-off's 0.32 ns. Here each driver
  # of a signal net with a load over slew_aim on the layout's own SPEF at either corner takes
  # the next larger cell of its kind and threshold voltage, a round at a time, with the SPEF
  # read again after each round; a driver that is already the largest has its loads split
  # (below), once, since the SPEF has no wires for the new net. A resized cell has another
  # outline, so the incremental global route gives the nets of the changed cells guides, and
  # the routing session routes them.
  set slew_aim 300.0
  set slew_resized [dict create]
  set slew_splits 0
  set slew_split_drivers [dict create]
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_name}_routed.spef
  }
  set_max_transition $slew_aim [current_design]
  for {set round 0} {$round < 6} {incr round} {
    set report_file $build_dir/${eco_name}_slew.txt
    report_check_types -max_slew -violators > $report_file
    set handle [open $report_file]
    set over {}
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
        lappend over $pin_name
      }
    }
    close $handle
    set drivers {}
    foreach pin_name $over {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin eq ""} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set drivers [lsort -unique $drivers]
    puts "eco: slew round $round, [llength $over] pins over $slew_aim ps, [llength $drivers] drivers"
    if {[llength $drivers] == 0} {
      break
    }
    if {$round == 0} {
      global_route -start_incremental
      set grt_incremental 1
    }
    set grown 0
    foreach inst $drivers {
      if {[dict exists $slew_split_drivers [$inst getName]]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> kind size vt]} {
        continue
      }
      set area [get_property [lindex [get_lib_cells */$master_name] 0] area]
      set larger {}
      foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {[regexp {xp} $name] || ![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} {
          continue
        }
        set cell_area [get_property $cell area]
        if {$cell_area > $area} {
          lappend larger [list $cell_area $name]
        }
      }
      set larger [lsort -unique -real -index 0 $larger]
      if {[llength $larger] == 0} {
        # Already the largest cell of its kind: its loads are split in two halves across the
        # longer side of their box, and a copy of the driver, on the same input net, takes the
        # half farther from it. On run r32 the first pass's repair had put a BUFx24 below the
        # scan-enable net of the tag gates and count registers of tags 64 to 78 (74 loads in
        # 14 by 26 um), and sign-off read up to 0.3511 ns at their pins at FF, 0.332 ns at SS.
        set output [$inst findITerm Y]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
          continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
          }
        }
        if {[llength $loads] < 4} {
          continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        lassign [$inst getLocation] driver_x driver_y
        set driver_coordinate [expr {$axis == 1 ? $driver_x : $driver_y}]
        set low [lrange $loads 0 [expr {$half - 1}]]
        set high [lrange $loads $half end]
        set far [expr {abs([lindex $high end $axis] - $driver_coordinate) > abs([lindex $low 0 $axis] - $driver_coordinate) ? $high : $low}]
        set name [$inst getName]_split[incr slew_splits]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $far {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $net
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        # The driver keeps its place and master, so its net's old wires, which still reach
        # the loads that moved, are taken off here.
        if {[[$output getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$output getNet] getWire]
        }
        dict set slew_resized $name "split from [$inst getName], [llength $far] loads"
        dict set slew_split_drivers [$inst getName] 1
        dict set slew_split_drivers $name 1
        incr grown
        continue
      }
      set next [lindex $larger 0 1]
      replace_cell [get_cells [$inst getName]] $next
      if {![dict exists $slew_resized [$inst getName]]} {
        dict set slew_resized [$inst getName] $master_name
      }
      incr grown
    }
    if {$grown == 0} {
      break
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/${eco_name}_routed.spef
    }
  }
  dict for {name master_name} $slew_resized {
    if {[string match "split from*" $master_name]} {
      puts "eco: slew, $name $master_name"
    } else {
      puts "eco: slew, $name $master_name to [[[$block findInst $name] getMaster] getName]"
    }
  }
  rename design_is_routed ""
  rename eco_design_is_routed design_is_routed
} else {
  # The repair estimates each net that it changes from its placement, and reads every other
  # net from the routed layout's SPEF, read again after the estimate. With the estimate left
  # to the routes (runs r8 to r10, r23), the setup repair on r23's layout stopped at its
  # first move with RSZ-0074; with the placement estimate and the SPEF it went from -44.7 to
  # -11.3 ps before RSZ-0074 stopped it again.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_name}_routed.spef
  }
  # repair_timing sets the parasitics source to the detailed route whenever the design is
  # routed (design_is_routed), and under that source it builds each net's buffer tree from
  # the global route: RSZ-0074 is that tree reaching fewer loads than the net has, on nets
  # with a load in the driver's own routing cell. Runs r23 and r24 stopped there at -11.3 and
  # -11.2 ps. For the time of the repair the design is reported unrouted, so that the source
  # stays the placement estimate set above, and a tree is built over the net's Steiner tree.
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  # Slew first, on the extracted layout: on run r24 sign-off read 210 pins over 0.32 ns at SS,
  # 161 of them scan-enable pins (the functional SDC holds scan_en at 0 and the repair passes
  # over a constant net, so it is lifted here as in the earlier stages) and about 50 others up
  # to 0.44 ns, which the global-route stage had met on its estimates. The 10% margin covers
  # the fast-corner figure, which sign-off reads as well.
  unset_case_analysis [get_ports scan_en]
  set split_buffers {}
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[catch {repair_design -slew_margin 10} message]} {
      set repair_error "design: $message"
      puts "WARNING: design repair stopped: $message"
      break
    }
    set split [split_mixed_buffers]
    puts "eco: [llength $split] buffers serving both domains split: $split"
    if {[llength $split] == 0} {
      break
    }
    lappend split_buffers {*}$split
  }
  set_case_analysis 0 [get_ports scan_en]
  # Under the placement source the incremental global route does not route a changed net
  # until the incremental route ends, and merging two unrouted nets (a removed buffer) then
  # finds no route at the pin: on run r25's layout the setup repair stopped with GRT-0703 at
  # its first move, after the slew repair's 65 buffers. The nets changed so far are routed
  # here, and again before each further round of the setup repair.
  proc eco_route_changed {} {
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
  eco_route_changed
  # RSZ-0074 names a net whose tree the repair could not build: on r23's layout _39798_,
  # _87288_ and net8607 (a route to 1 of 2, 1 of 3 and 1 of 21 pins), each with a load in
  # its driver's own routing cell. The same three came back with the placement global-routed
  # afresh in this session, so the kept guides are not the cause. A net so named is kept
  # from the repair (dont_touch) and the repair goes on; a net named a second time ends the
  # buffering repair, and a last round sizes, swaps and removes buffers only. The nets so
  # kept are listed in the report. A repair that stops on any other error keeps the changes
  # made until then, which are legalized and routed as any other; the report gives the
  # error.
  set kept_nets {}
  set buffering {}
  set grt_rounds 0
  # The repair's estimate reads better than the routed layout: in trial e6 on run r25's ECO
  # result it went to +0.9 ps and the routed layout read -2.1 ps. The repair aims 5 ps higher.
  set setup_margin 5
  for {set round 0} {$round < 10} {incr round} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup -setup_margin $setup_margin {*}$buffering} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {[string match "*GRT-0703*" $output] && [incr grt_rounds] <= 3} {
      puts "eco: GRT-0703 in the setup repair, the changed nets routed and the repair run again"
      eco_route_changed
      continue
    }
    if {$buffering eq "" && [regexp {RSZ-0074\] .* and net '([^']+)'} $output -> net_name]} {
      if {[lsearch -exact $kept_nets $net_name] < 0} {
        lappend kept_nets $net_name
        set_dont_touch [get_nets $net_name]
        puts "eco: net $net_name kept from the repair after RSZ-0074"
      } else {
        set buffering {-skip_buffering -skip_gate_cloning}
        puts "eco: net $net_name named again by RSZ-0074, a last round without buffering"
      }
      continue
    }
    set repair_error [string trim "$repair_error setup: $message"]
    puts "WARNING: setup repair stopped: $message"
    break
  }
  if {$round == 10} {
    set repair_error [string trim "$repair_error setup: RSZ-0074 in ten rounds"]
  }
  foreach net_name $kept_nets {
    unset_dont_touch [get_nets $net_name]
  }
  if {[catch {repair_timing -hold -hold_margin 10} message]} {
    append repair_error " hold: $message"
    puts "WARNING: hold repair stopped: $message"
  }
  # The setup and hold repairs can mix the domains again; the slew is then repaired once more.
  set split [split_mixed_buffers]
  if {[llength $split] > 0} {
    lappend split_buffers {*}$split
    unset_case_analysis [get_ports scan_en]
    if {[catch {repair_design -slew_margin 10} message]} {
      append repair_error " design: $message"
      puts "WARNING: design repair stopped: $message"
    }
    set_case_analysis 0 [get_ports scan_en]
    lappend split_buffers {*}[split_mixed_buffers]
  }
  puts "eco: [llength $split_buffers] buffers serving both domains split in all"
  rename design_is_routed ""
  rename eco_design_is_routed design_is_routed
}

# CELLS LEFT UNCONNECTED
# A move that an error stops part way can leave its cell with none of its signal pins
# connected: on run r25, GRT-0703 left hold19110 and wire16837 so, and sign-off's structure
# check failed on their undriven inputs. Such cells are deleted before legalization.
set orphans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set signal_pins 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr signal_pins
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal_pins > 0 && $connected == 0} {
    lappend orphans [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $orphans] cells with no signal pin connected deleted: $orphans"
set new_cells [assign_new_cells]
set supplies [connect_supplies]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}


# Without an edit, the routed database goes on as it is.
if {[llength $changed] == 0} {
  set report [open $reports_dir/$eco_report.txt w]
  puts $report [format "%-36s %12s" "Edits" "none"]
  puts $report [format "%-36s %s" "Repair stopped by" [expr {$repair_error eq "" ? "nothing" : $repair_error}]]
  puts $report [format "%-36s %s" "Nets kept from repair (RSZ-0074)" [expr {[llength $kept_nets] ? $kept_nets : "none"}]]
  puts $report [format "%-36s %12.1f" "Setup WNS, slow (ps)" [lindex $slack_before 0]]
  puts $report [format "%-36s %12.1f" "Hold WNS, fast (ps)" [lindex $slack_before 1]]
  puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
  close $report
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set handle [open $build_dir/${eco_name}_edit.tcl w]
  puts $handle "set eco_edits 0"
  close $handle
  write_db $build_dir/$eco_name.odb
  exit
}

# LEGALIZATION
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# REROUTE
# The wires of every net on a changed or moved cell are taken off, so that the detailed
# router connects them afresh. In the second pass, which runs no incremental global route, a
# cell left in place whose new master has the same outline and the same pin and obstruction
# shapes on the routing and cut layers (a swap between the RVT, LVT and SLVT twins, which
# differ only in their implant layers) keeps its wires: on run r28 such a swap in the second
# pass had the router route a net of 64 loads again, and its new route cost 4.7 ps on
# another load. In the first pass the end of the incremental global route takes up the wires
# of every net on a changed cell in any case.
proc routing_shape {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shape [lsort $obstructions]
  return $shape
}
set moved {}
set moved_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
    dict set moved_names $name 1
  }
}
set rerouted [dict create]
set kept_wires 0
foreach inst [concat $changed $moved] {
  set name [$inst getName]
  if {$keep_swapped_wires && [dict exists $before $name] && ![dict exists $moved_names $name]
      && [routing_shape [lindex [dict get $before $name] 0]] eq [routing_shape [[$inst getMaster] getName]]} {
    incr kept_wires
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {$grt_incremental} {
  global_route -end_incremental
}

# HAND-OVER TO THE ROUTING SESSION
# The router runs in a session of its own (flow/eco_route.tcl). With both corners' timing
# loaded in the same session, the router of run r9's ECO was killed at 27.5 GB, and on run
# r10's layout it had reached 29.5 GB at a fifth of its first iteration.
set handle [open $build_dir/${eco_name}_edit.tcl w]
puts $handle [list set eco_edits [llength $changed]]
puts $handle [list set eco_edit_name [expr {$eco_tcl eq "" ? "timing repair" : [file tail $eco_tcl]}]]
puts $handle [list set eco_repair_error $repair_error]
puts $handle [list set eco_kept_nets $kept_nets]
puts $handle [list set eco_orphans $orphans]
puts $handle [list set eco_split_buffers $split_buffers]
puts $handle [list set eco_moved [llength $moved]]
puts $handle [list set eco_rerouted [dict size $rerouted]]
puts $handle [list set eco_kept_wires $kept_wires]
puts $handle [list set eco_vt_slack $vt_slack]
puts $handle [list set eco_new_cells $new_cells]
puts $handle [list set eco_slack_before $slack_before]
puts $handle [list set eco_start $start]
close $handle
write_db $build_dir/${eco_name}_edit.odb
