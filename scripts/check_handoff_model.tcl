source [file join [file dirname [info script]] .. flow common.tcl]

set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set figures_file $::env(MODEL_FLAT)
set input_port $::env(MODEL_INPUT)
set output_port $::env(MODEL_OUTPUT)

# DESIGN
# flat: the routed database with the SPEF of the corner. model: the LEF abstract and the late and
# early Liberty models of the block, linked as the only cell of a wrapper top.
if {$view eq "flat"} {
  read_libraries $corner
  read_db $build_dir/final.odb
  set_parasitics
  read_spef $::env(MODEL_SPEF)
} else {
  read_lef $tech_lef
  read_lef $::env(MODEL_LEF)
  read_liberty -max $::env(MODEL_LIB)
  read_liberty -min $::env(MODEL_EARLY_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design handoff_top
}

# CONSTRAINTS
# The clock of the func SDC, its test ports at 0, no driving cell and its 10 fF load, as when the
# views were written. Each port has a delay of 0 against the clock edge at the clk pin, so each
# slack is one arc of the model. The clock is propagated in both views: with an ideal clock the
# timer takes the model's clock tree path off its arcs. write_timing_model leaves the derates of
# the SDC out of the model, so the flat timing is nominal too.
create_clock -name clk -period 1111.1 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0.0 -clock clk [get_ports $input_port]
set_output_delay 0.0 -clock clk [get_ports $output_port]
set_load 10.0 [get_ports $output_port]
if {$view eq "flat"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# PATHS
proc worst_slack {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "HANDOFF MODEL FAIL no $delay path $direction $port in the $::view view"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

set slacks [dict create]
dict set slacks "input_setup $input_port" [worst_slack from $input_port max]
dict set slacks "input_hold $input_port" [worst_slack from $input_port min]
dict set slacks "output_setup $output_port" [worst_slack to $output_port max]
dict set slacks "output_hold $output_port" [worst_slack to $output_port min]

# FLAT FIGURES
if {$view eq "flat"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set handle [open $figures_file w]
  puts $handle "corner\t$corner"
  puts $handle "die_um\t[format %.3f [expr {double([$die dx]) / $dbu}]] [format %.3f [expr {double([$die dy]) / $dbu}]]"
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
      incr ports
    }
  }
  puts $handle "ports\t$ports"
  dict for {path slack} $slacks {
    puts $handle "$path\t[format %.2f $slack]"
  }
  close $handle
  puts "handoff model: flat figures of the $corner corner in $figures_file"
  exit 0
}

# COMPARISON
# The model may differ from flat timing by the interpolation of its tables and the slew at its
# pins; anything more than the tolerance is an error of the views.
set tolerance $::env(MODEL_TOLERANCE)
set handle [open $figures_file]
set flat [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] key value
  dict set flat $key $value
}
close $handle
foreach key [concat {corner die_um ports} [dict keys $slacks]] {
  if {![dict exists $flat $key]} {
    puts "HANDOFF MODEL FAIL $figures_file has no line for $key"
    exit 1
  }
}
set failures {}
if {[dict get $flat corner] ne $corner} {
  lappend failures "the flat figures are of the [dict get $flat corner] corner, not $corner"
}

# The abstract's size and pins against the layout's
set master [[ord::get_db] findMaster $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size "[format %.3f [expr {double([$master getWidth]) / $dbu}]] [format %.3f [expr {double([$master getHeight]) / $dbu}]]"
if {$size ne [dict get $flat die_um]} {
  lappend failures "the LEF is $size um, the layout [dict get $flat die_um] um"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {[llength $lef_pins] != [dict get $flat ports]} {
  lappend failures "the LEF has [llength $lef_pins] signal pins, the layout [dict get $flat ports] ports"
}

# The Liberty names each bus and each of its bits, and the supply pins. The late and the early
# model have the same pins, so the first is taken.
set lib_names [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$design] 0]] {get_name $pin}]
set buses [dict create]
foreach name $lib_names {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set lib_pins {}
foreach name $lib_names {
  if {![dict exists $buses $name] && $name ni $supply_pins} {
    lappend lib_pins $name
  }
}
if {[lsort $lef_pins] ne [lsort $lib_pins]} {
  lappend failures "the LEF and the Liberty name different signal pins ([llength $lef_pins] and [llength $lib_pins])"
}

puts [format "%-28s %10s %10s %10s" path flat_ps model_ps difference]
dict for {path slack} $slacks {
  set reference [dict get $flat $path]
  set difference [expr {$slack - $reference}]
  puts [format "%-28s %10.2f %10.2f %10.2f" $path $reference $slack $difference]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s is %.2f ps in the model and %.2f ps flat" $path $slack $reference]
  }
}
if {[llength $failures] > 0} {
  puts "HANDOFF MODEL FAIL [join $failures {; }] (tolerance $tolerance ps, $corner corner, [file tail $::env(MODEL_LIB)])"
  exit 1
}
puts "HANDOFF MODEL PASS 4 arcs within $tolerance ps of flat timing at the $corner corner, LEF size and pins as the layout"
