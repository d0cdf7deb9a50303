proc fail {reason} {
  puts "IR DROP FAIL $reason"
  exit 1
}

foreach name {FLOW_BUILD IR_DB IR_VCD VCD_SCOPE IR_SDC IR_BUMPS IR_PADS IR_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DB IR_VCD IR_SDC IR_BUMPS IR_PADS} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
set scale 1.25
if {[info exists ::env(IR_SCALE)] && $::env(IR_SCALE) ne ""} {
  set scale $::env(IR_SCALE)
}
if {![string is double -strict $scale] || $scale <= 0.0} {
  fail "IR_SCALE $scale is not a positive number"
}

source [file join [file dirname [info script]] .. flow common.tcl]

# Worst drop allowed on each rail, as a share of the supply
set supply_voltage 0.7
set drop_limit 0.03
set nets [list $aon_supply $engine_supply $ground]
set report_root [file rootname $::env(IR_REPORT)]
file mkdir [file dirname $::env(IR_REPORT)]

# SOURCES
# Each bump that has a feed point in IR_BUMPS (the pdn stage's bumps.tsv, or a fault case's
# copy with bumps taken out) is given to psm as its 16 um pad, a square around the pad centre
# from IR_PADS (the pdn stage's bumps.txt), and psm takes the part of it that lies on the net's
# M9 straps. Until run r24 the square was laid round each feed point instead, and the square
# round a point on the easternmost VSS strap of the engine reached the VSS strap of the east
# arm 8 um away, outside the pad: the own analysis of r24's layout fed the arm there and read
# no drop along it, where sign-off, fed inside the pads, read 38.5 mV.
set pad_size 16.0
set pads [dict create]
set handle [open $::env(IR_PADS)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "VDD sites:*" $line]} {
    continue
  }
  if {![regexp {^(bump_\d+_\d+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\d+ feed points$} $line -> bump net x y]} {
    fail "$::env(IR_PADS) line not read: '$line'"
  }
  dict set pads $bump [list $net $x $y]
}
close $handle
set handle [open $::env(IR_BUMPS)]
set header [gets $handle]
if {[split $header \t] ne {bump net x_um y_um}} {
  fail "$::env(IR_BUMPS) has the header '$header'"
}
set feeds [dict create]
set fed [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  lassign $fields bump net x y
  if {[llength $fields] != 4 || $net ni $nets
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    fail "$::env(IR_BUMPS) line not read: '$line'"
  }
  dict lappend feeds $net [list $x $y]
  if {![dict exists $pads $bump] || [lindex [dict get $pads $bump] 0] ne $net} {
    fail "$::env(IR_BUMPS) names $bump on $net, which $::env(IR_PADS) does not give"
  }
  dict set fed $net $bump 1
}
close $handle

foreach net $nets {
  if {![dict exists $feeds $net]} {
    fail "$::env(IR_BUMPS) has no feed point on $net"
  }
  set voltage [expr {$net eq $ground ? 0.0 : $supply_voltage}]
  set handle [open ${report_root}_$net.vsrc w]
  foreach bump [dict keys [dict get $fed $net]] {
    puts $handle [format "%.3f,%.3f,%.1f,%.2f" {*}[lrange [dict get $pads $bump] 1 2] $pad_size $voltage]
  }
  close $handle
}

# DESIGN
read_libraries typical
if {[catch {read_db $::env(IR_DB)} message]} {
  fail "$::env(IR_DB) not read: $message"
}
if {[catch {read_sdc $::env(IR_SDC)} message]} {
  fail "$::env(IR_SDC) not read: $message"
}
set block [ord::get_db_block]

# A feed point that lies on no M9 strap of its net shows a bump report of another grid.
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach net $nets {
  set supply_net [$block findNet $net]
  if {$supply_net eq "NULL" || $supply_net eq ""} {
    fail "$net is not in $::env(IR_DB)"
  }
  set straps {}
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point [dict get $feeds $net] {
    lassign $point x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap llx lly urx ury
      if {$x_dbu >= $llx && $x_dbu <= $urx && $y_dbu >= $lly && $y_dbu <= $ury} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "feed point ($x, $y) of $net lies on no M9 strap of $net"
    }
  }
}

# PARASITICS
# psm takes the grid resistance from the layer RC, which needs the M8 and M9 values in every case.
set_parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $report_root.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# ACTIVITY
if {[catch {read_vcd -scope $::env(VCD_SCOPE) $::env(IR_VCD)} message]} {
  fail "$::env(IR_VCD) not read: $message"
}
set annotation ${report_root}_annotation.txt
report_activity_annotation > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
  fail "activity annotation not read from $annotation"
}
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  fail "$::env(IR_VCD) annotates $annotated pins and leaves $unannotated"
}

# INSTANCE POWER
# psm adds the power set on an instance to the OpenSTA power that it finds for that instance
# itself, so each instance is given the difference between its target and its OpenSTA figure.
set macro_budget {fakeram_256x64 0.002 fakeram7_256x32 0.002 fakeregfile_128x64 0.002 fakeram7_64x256 0.004}
set scene [sta::cmd_scene]
set given [dict create $aon_supply 0.0 $engine_supply 0.0]
set cell_power 0.0
set macro_power 0.0
set sta_total 0.0
foreach inst [$block getInsts] {
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  set own 0.0
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst ne "NULL" && $sta_inst ne ""} {
    set own [lindex [sta::instance_power $sta_inst $scene] 3]
  }
  set sta_total [expr {$sta_total + $own}]

  set master [[$inst getMaster] getName]
  if {[dict exists $macro_budget $master]} {
    set power [expr {$scale * [dict get $macro_budget $master]}]
    set macro_power [expr {$macro_power + $power}]
  } else {
    set power [expr {$scale * $own}]
    set cell_power [expr {$cell_power + $power}]
  }
  if {$power == 0.0} {
    continue
  }
  if {![dict exists $given $supply]} {
    fail "[$inst getName] draws [format %.3g $power] W but its supply pin is on '$supply'"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power - $own}]
  dict set given $supply [expr {[dict get $given $supply] + $power}]
}

# The instance sum must match the design total, or instances were missed.
set design_total [lindex [sta::design_power $scene] 3]
if {$design_total <= 0.0 || abs($sta_total - $design_total) > 0.01 * $design_total} {
  fail [format "instance power %.3f mW differs from the design total %.3f mW" \
    [expr {$sta_total * 1e3}] [expr {$design_total * 1e3}]]
}
set total_power [expr {$cell_power + $macro_power}]
dict set given $ground $total_power

# ANALYSIS
set_pdnsim_net_voltage -net $aon_supply -voltage $supply_voltage
set_pdnsim_net_voltage -net $engine_supply -voltage $supply_voltage
set drops [dict create]
set worst_pins [dict create]
foreach net $nets {
  set voltages ${report_root}_$net.csv
  set command [list analyze_power_grid -net $net -vsrc ${report_root}_$net.vsrc -voltage_file $voltages]
  if {[catch {tee -variable output $command} message]} {
    fail "psm on $net: $message"
  }
  if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+) V} $output -> summary_drop]} {
    fail "no worst drop read from psm on $net"
  }

  # The summary gives three digits only, so the figure is taken from the pin voltages.
  set handle [open $voltages]
  gets $handle
  set drop ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$voltages line not read: '$line'"
    }
    lassign $fields instance terminal layer x y voltage
    set pin_drop [expr {$net eq $ground ? $voltage : $supply_voltage - $voltage}]
    if {$drop eq "" || $pin_drop > $drop} {
      set drop $pin_drop
      dict set worst_pins $net "$instance ($x, $y)"
    }
  }
  close $handle
  if {$drop eq "" || abs($drop - $summary_drop) > 0.01 * abs($summary_drop) + 1e-4} {
    fail "worst pin drop '$drop' V on $net differs from the psm summary $summary_drop V"
  }
  dict set drops $net $drop
}

# REPORT
set handle [open $::env(IR_REPORT) w]
puts $handle "Database: [file tail $::env(IR_DB)] ($parasitics)"
puts $handle "Activity: [file tail $::env(IR_VCD)], power scaled by $scale"
puts $handle [format "Power given: %.3f mW (standard cells %.3f mW, macros %.3f mW)" \
  [expr {$total_power * 1e3}] [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}]]
puts $handle ""
puts $handle [format "%-8s %12s %12s %10s %10s %10s  %s" \
  Net "Bumps" "Power (mW)" "Drop (mV)" "Drop (%)" "Limit (%)" "Worst pin (um)"]
set over {}
foreach net $nets {
  set drop [dict get $drops $net]
  set percent [expr {100.0 * $drop / $supply_voltage}]
  puts $handle [format "%-8s %12d %12.3f %10.2f %10.2f %10.1f  %s" $net [dict size [dict get $fed $net]] \
    [expr {[dict get $given $net] * 1e3}] [expr {$drop * 1e3}] $percent [expr {100.0 * $drop_limit}] \
    [dict get $worst_pins $net]]
  if {$drop > $drop_limit * $supply_voltage} {
    lappend over [format "%s %.2f mV (%.2f%%)" $net [expr {$drop * 1e3}] $percent]
  }
}
puts $handle ""
if {[llength $over] > 0} {
  set verdict [format "IR DROP FAIL %s over %.0f%% of %.2f V at %s times full-rate power" \
    [join $over ", "] [expr {100.0 * $drop_limit}] $supply_voltage $scale]
} else {
  set verdict [format "IR DROP PASS worst %.2f%% of %.2f V on every rail at %s times full-rate power" \
    [expr {100.0 * [tcl::mathfunc::max {*}[dict values $drops]] / $supply_voltage}] $supply_voltage $scale]
}
puts $handle $verdict
close $handle

puts $verdict
if {[llength $over] > 0} {
  exit 1
}
