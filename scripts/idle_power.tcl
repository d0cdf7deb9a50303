source [file join [file dirname [info script]] .. flow common.tcl]

# Idle power may be at most this share of full-load power, standard cells only
set idle_limit 0.15

foreach name {POWER_DB FULL_VCD IDLE_VCD VCD_SCOPE POWER_SDC POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "IDLE POWER FAIL $name is not set"
    exit 1
  }
}
foreach name {POWER_DB FULL_VCD IDLE_VCD POWER_SDC} {
  if {![file isfile $::env($name)]} {
    puts "IDLE POWER FAIL $::env($name) is missing"
    exit 1
  }
}

# DESIGN
read_libraries typical
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# PARASITICS
# A routed database is extracted with the platform's rules, anything earlier gets placement estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(POWER_REPORT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimates (the database is not routed)"
}

# The groups of design_power are total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total.
proc standard_cell_power {vcd} {
  read_vcd -scope $::env(VCD_SCOPE) $vcd

  # Nearly every pin must take its activity from the file, or a scope or name mismatch would pass unseen.
  set annotation [file rootname $::env(POWER_REPORT)]_annotation.txt
  report_activity_annotation > $annotation
  set handle [open $annotation]
  set text [read $handle]
  close $handle
  if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    puts "IDLE POWER FAIL activity annotation not read from $annotation"
    exit 1
  }
  if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
    puts "IDLE POWER FAIL $vcd annotates $annotated pins and leaves $unannotated"
    exit 1
  }
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    puts "IDLE POWER FAIL design_power gave [llength $figures] figures"
    exit 1
  }
  set total [lindex $figures 3]
  set macro [lindex $figures 19]
  set pad [lindex $figures 23]
  return [list [expr {($total - $macro - $pad) * 1000.0}] [expr {[lindex $figures 7] * 1000.0}] \
            [expr {[lindex $figures 11] * 1000.0}] [expr {[lindex $figures 15] * 1000.0}] [expr {$macro * 1000.0}]]
}

set handle [open $::env(POWER_REPORT) w]
puts $handle "Parasitics: $parasitics"
puts $handle "Corner: typical, activity from [file tail $::env(FULL_VCD)] and [file tail $::env(IDLE_VCD)]"
puts $handle ""
puts $handle [format "%-10s %12s %12s %12s %12s %12s" \
  Load "Cells (mW)" "Seq (mW)" "Comb (mW)" "Clock (mW)" "Macro (mW)"]
set power {}
foreach load {full idle} vcd [list $::env(FULL_VCD) $::env(IDLE_VCD)] {
  set figures [standard_cell_power $vcd]
  dict set power $load [lindex $figures 0]
  puts $handle [format "%-10s %12.3f %12.3f %12.3f %12.3f %12.3f" $load {*}$figures]
  report_power > [file rootname $::env(POWER_REPORT)]_$load.txt
}

set full [dict get $power full]
set idle [dict get $power idle]
if {$full <= 0.0} {
  puts "IDLE POWER FAIL full-load standard-cell power is $full mW"
  exit 1
}
set ratio [expr {$idle / $full}]
puts $handle ""
puts $handle [format "Idle over full load: %.1f%% (limit %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
close $handle

puts [format "idle_power: parasitics %s" $parasitics]
set percent [expr {100.0 * $ratio}]
puts [format "idle_power: standard cells %.3f mW at full load, %.3f mW idle, %.1f%%" $full $idle $percent]
if {$ratio > $idle_limit} {
  puts [format "IDLE POWER FAIL idle is %.1f%% of full load, over %.0f%%" $percent [expr {100.0 * $idle_limit}]]
  exit 1
}
puts "IDLE POWER PASS"
