source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/8_groute.odb

if {![grt::have_routes]} {
  error "8_groute.odb holds no global routes"
}

# DETAILED ROUTE
# The router takes its layers from set_routing_layers (DRT-0509 for the old options).
# Its first three iterations (0 to 2) rip up and route every net again; from iteration 3 on it
# works only where violations are, with their cost raised each time. It runs to its own end
# (no violation left, or its 64 iterations) unless DROUTE_END_ITER names a last iteration
# for a trial.
# The router keeps the global router's guides in the database (no -save_guide_updates). With
# the router's updated guides saved, the ECO's timing repair on runs r8 and r9 stopped at its
# first move with RSZ-0074, unable to build a net's tree from its guides (a route to 1 of 3
# and 1 of 37 pins). With the global route's guides kept, the repair on r10's routed database
# ran through (record "Run r10").
set_routing_layers -signal M2-M7 -clock M4-M7
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route \
  -output_drc $reports_dir/droute_drc.rpt \
  -drc_report_iter_step 1 \
  {*}$end_iteration \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

check_antennas -report_file $reports_dir/droute_antennas.txt

# REPORTS
utilization_report $reports_dir/droute.txt
set report [open $reports_dir/droute.txt a]
puts $report [format "%-36s %12d" "Router violations" $violations]
puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
close $report

# A database with router violations still goes on to fill and GDS, so that sign-off judges
# the whole layout. The count stands in the report and the log.
if {$violations > 0} {
  puts "WARNING: detailed routing left $violations violations, see $reports_dir/droute_drc.rpt"
}
write_db $build_dir/9_droute.odb
