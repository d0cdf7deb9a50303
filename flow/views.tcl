source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/final.odb

# write_timing_model would count the driving cell of the clock port into every arc, which
# makes hold at the next level look about 25 ps better than it is. The driving cells of the
# SDC are dropped for this session only.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

set_parasitics
read_spef $::env(VIEW_SPEF)

set views_dir $::env(VIEW_DIR)
file mkdir $views_dir
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views_dir/$design.pg.v

  # PIN TABLE
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set table [open $views_dir/pins.tsv w]
  puts $table "port\tdirection\tside\tlayer\tx_um\ty_um"
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
      lappend ports [list [$bterm getName] $bterm]
    }
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    set bterm [lindex $entry 1]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -integer -index 1 [list \
      [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
      [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $side \
      [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $table
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# EARLY CLOCK-TO-OUTPUT
# write_timing_model gives each output one clock-to-output table, taken from the late arrival, so
# hold at the next level read the output req_valid of run r14 99 ps late at the slow corner. The
# early and late arrival of every output are measured once the model is written, without derates
# as in the model, and scripts/early_liberty.py moves the model's tables by their difference. The
# load is not varied, because a load set after the SPEF is timed wrongly until it is read again.
unset_timing_derate
file mkdir $views_dir/logs
set table [open $views_dir/logs/outputs_$corner.tsv w]
puts $table "port\tearly_rise_ps\tearly_fall_ps\tlate_rise_ps\tlate_fall_ps"
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] isSpecial]} {
    continue
  }
  set pin [sta::find_pin [$bterm getName]]
  set times [lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    get_property $pin $property
  }]
  puts $table [join [concat [list [$bterm getName]] $times] "\t"]
}
close $table
