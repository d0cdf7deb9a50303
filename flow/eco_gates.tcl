source [file join [file dirname [info script]] common.tcl]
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
read_db $build_dir/11_eco2.odb
set ::clock_tree_built 1
set_parasitics

# PARASITICS
# The second pass's own extraction of its result, then the SDC, as in the ECO.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/11_eco2.spef
}
read_constraints
set block [ord::get_db_block]
set setup_before [sta::worst_slack -corner slow -max]
set hold_before [sta::worst_slack -corner fast -min]

# CLOCK GATE SWAPS
# The repair leaves clock gates alone, so a gate whose enable misses setup stays as it is
# (run r31: six spare gates of the stage buffer at -14.0 to -6.3 ps from dma_ready, every
# cell on the path already SLVT). A gate whose enable is below the second pass's 3 ps aim
# takes its SLVT twin in place. The twins differ only in their implant layers, so every wire
# stays as it is and no route is needed.
set aim_ps 3.0
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $aim_ps] {
    set pin_name [get_full_name [$path pin]]
    if {![regexp {^(.*)/ENA$} $pin_name -> inst_name]} {
      continue
    }
    # The database keeps bus brackets escaped in instance names.
    set inst_name [string map {[ \\[ ] \\]} $inst_name]
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [regexp {^ICGx[0-9p]+_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
      lappend candidates $inst_name
    }
  }
  set candidates [lsort -unique $candidates]
  if {[llength $candidates] == 0} {
    break
  }
  foreach inst_name $candidates {
    set master [[[$block findInst $inst_name] getMaster] getName]
    regexp {^(ICGx[0-9p]+)_ASAP7_75t_(L|R)$} $master -> base vt
    set twin ${base}_ASAP7_75t_SL
    if {[get_lib_cells -quiet */$twin] eq ""} {
      error "eco_gates: no SLVT twin of $master"
    }
    replace_cell [get_cells $inst_name] $twin
    lappend swapped [list $inst_name $master $twin]
  }
}

set setup_after [sta::worst_slack -corner slow -max]
set hold_after [sta::worst_slack -corner fast -min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "eco_gates: hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
foreach swap $swapped {
  puts "eco_gates: [join $swap { }]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPORT
set report [open $reports_dir/gates.txt w]
puts $report [format "%-36s %12d" "Clock gates swapped to SLVT" [llength $swapped]]
foreach swap $swapped {
  puts $report [format "%-36s %s" "  [lindex $swap 0]" "[lindex $swap 1] to [lindex $swap 2]"]
}
puts $report [format "%-36s %12.1f" "Setup WNS before, slow (ps)" $setup_before]
puts $report [format "%-36s %12.1f" "Hold WNS before, fast (ps)" $hold_before]
puts $report [format "%-36s %12.1f" "Setup WNS after, slow (ps)" $setup_after]
puts $report [format "%-36s %12.1f" "Hold WNS after, fast (ps)" $hold_after]
puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
close $report

write_db $build_dir/12_gates.odb
