source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_names.tcl]
set_thread_count $::env(THREADS)

# ECO ROUTE
# The second session of the ECO stage: it routes the nets whose wires flow/eco.tcl took off,
# extracts the layout again and reports the slack after the edits. Without an edit, eco.tcl
# has written its output database itself and this session ends at once.
source $build_dir/${eco_name}_edit.tcl
if {$eco_edits == 0} {
  exit
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/${eco_name}_edit.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# A clean routed layout is routed incrementally: the router takes up the wires that the edits
# left and routes the nets whose wires eco.tcl took off. It does not take up a layout that
# still holds its own violations: on run r10's repaired database (255 changed or new cells,
# the wires of 518 nets taken off, 34,204 violations left by the route stage), its iteration 0
# counted 2,873,560 violations at 30% of its regions, at 29 GB and rising. A layout that the
# route stage left with violations therefore has every signal wire taken off, and the router
# routes it whole again from the guides.
# On run r23's clean routed layout, with 284 hold buffers added and the wires of their nets
# taken off, the router counted 1,254 violations after its first iteration, 2 after the
# second and none after the third, in 13 minutes on 8 threads (record "Run r24 and the ECO").
# Its first iterations still pass over the whole die, so the wires of untouched nets may
# move too, and the slack is read again below.
set block [ord::get_db_block]
# A first pass without edits passes the route stage's layout on, and its report has no count.
set stage_violations -1
foreach input_report [list $eco_input_report droute] {
  set handle [open $reports_dir/$input_report.txt]
  foreach line [split [read $handle] \n] {
    regexp {^Router violations +([0-9]+)$} $line -> stage_violations
  }
  close $handle
  if {$stage_violations >= 0} {
    break
  }
}
if {$stage_violations < 0} {
  error "no router violation count in $reports_dir/$eco_input_report.txt"
}
set unrouted 0
if {$stage_violations > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco_route: the route stage left $stage_violations violations, the wires of $unrouted nets taken off"
} else {
  puts "eco_route: clean routed layout, incremental route"
}
set end_iteration {}
if {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
# The router can stop with DRT-1231, a pin without an access point, on a net that no edit
# touched: in run r24's ECO, u_engine.u_sched.g_peer[65].count[2]_reg/D in the router's
# third iteration, after 1,244 and 69 violations. The wires of the net on the named pin are
# then taken off too, the edit database is written again, and the session ends with exit
# code 3, on which the make recipe starts the route in a new session, up to five times; the
# nets are listed in the report. A second route in the same session, after the first had
# stopped, kept 60 violations through its 64 iterations on r24's layout; in a new session the
# same database routed clean (1,244, 68, 52, 8, 2 and 0 after iterations 0 to 5, trial e3).
set access_file $build_dir/${eco_name}_access.tcl
set access_nets {}
if {[file exists $access_file]} {
  source $access_file
}
# With a clean input layout and every net of two or more pins still holding its wire (the
# edits were threshold-voltage swaps in place), the router does not run. The count is taken
# on the database itself: an incremental global route takes up wires too (trial p2 on run
# r28's first-pass layout, 18 nets), and any net so left starts the router.
set without_wire 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr without_wire
  }
}
puts "eco_route: $without_wire nets of two or more pins without a wire"
if {$stage_violations == 0 && $without_wire == 0} {
  puts "eco_route: no net to route, the router does not run"
  set failed 0
  set routed 0
} else {
  set routed 1
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports_dir/${eco_report}_drc.rpt \
      {*}$end_iteration \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
}
if {$failed} {
  if {[llength $access_nets] < 5 && [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && $inst ne ""} {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend access_nets [$net getName]
        write_db $build_dir/${eco_name}_edit.odb
        set handle [open $access_file w]
        puts $handle [list set access_nets $access_nets]
        close $handle
        puts "eco_route: DRT-1231 on $inst_name/$pin_name, the wires of net [$net getName] taken off, route again in a new session"
        exit 3
      }
    }
  }
  error "the ECO route stopped: $message"
}
set violations [expr {$routed ? [drt::detailed_route_num_drvs] : $stage_violations}]
# The database is written before extraction, which drops the router's patches.
write_db $build_dir/$eco_name.odb

# REPORTS
# The slack after the edits is read on the layout extracted again, with both corners loaded
# only now that the router is done.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [liberty_files $corner] {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
set_parasitics
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_name.spef
}
read_constraints
set report [open $reports_dir/$eco_report.txt w]
puts $report [format "%-36s %12s" "Edits" $eco_edit_name]
puts $report [format "%-36s %12d" "Changed or new cells" $eco_edits]
puts $report [format "%-36s %s" "Repair stopped by" [expr {$eco_repair_error eq "" ? "nothing" : $eco_repair_error}]]
puts $report [format "%-36s %s" "Nets kept from repair (RSZ-0074)" [expr {[llength $eco_kept_nets] ? $eco_kept_nets : "none"}]]
puts $report [format "%-36s %s" "Unconnected cells deleted" [expr {[llength $eco_orphans] ? $eco_orphans : "none"}]]
puts $report [format "%-36s %12d" "Buffers split by domain" [llength $eco_split_buffers]]
puts $report [format "%-36s %12d" "Moved cells" $eco_moved]
puts $report [format "%-36s %12d" "Rerouted nets" $eco_rerouted]
puts $report [format "%-36s %12d" "Cells swapped in place, wires kept" $eco_kept_wires]
puts $report [format "%-36s %12s" "Detailed route" [expr {$routed ? "run" : "not needed"}]]
if {[llength $eco_vt_slack] > 0} {
  puts $report [format "%-36s %s" "Setup WNS by VT round, slow (ps)" $eco_vt_slack]
}
foreach domain {PD_AON PD_ENG} {
  puts $report [format "%-36s %12d" "New cells joined to $domain" [dict get $eco_new_cells $domain]]
}
puts $report [format "%-36s %12.1f" "Setup WNS before, slow (ps)" [lindex $eco_slack_before 0]]
puts $report [format "%-36s %12.1f" "Hold WNS before, fast (ps)" [lindex $eco_slack_before 1]]
puts $report [format "%-36s %12.1f" "Setup WNS after, slow (ps)" [sta::worst_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Hold WNS after, fast (ps)" [sta::worst_slack -corner fast -min]]
puts $report [format "%-36s %12d" "Router violations" $violations]
puts $report [format "%-36s %s" "Nets taken off after DRT-1231" [expr {[llength $access_nets] ? $access_nets : "none"}]]
puts $report [format "%-36s %12d" "Run time, both sessions (s)" [expr {[clock seconds] - $eco_start}]]
close $report

if {$violations > 0} {
  puts "WARNING: the ECO route left $violations violations, see $reports_dir/${eco_report}_drc.rpt"
}
