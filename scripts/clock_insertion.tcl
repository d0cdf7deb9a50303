source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(THREADS)

set corner $::env(CLOCK_CORNER)
read_libraries $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
read_spef $::env(CLOCK_SPEF)

# BRANCHES
# The clock source of a net, walked back through buffers and inverters: the port, and whether a
# clock gate stands on the way.
proc net_source {net} {
  global source_memo
  set name [$net getName]
  if {[info exists source_memo($name)]} {
    return $source_memo($name)
  }
  set source [list unknown 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set input [[$driver findITerm CLK] getNet]
      set source [list [lindex [net_source $input] 0] 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [net_source [$input getNet]]
        }
      }
    }
  }
  return [set source_memo($name) $source]
}

# SINKS
# Register clock pins and the clock pins of the SRAM macros. The clock gates are no sinks.
set groups [dict create]
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  lassign [net_source [$iterm getNet]] port gated
  if {[$master isBlock]} {
    set branch sram
    lappend macro_pins [list [get_full_name $pin] $port $gated $pin]
  } elseif {$port eq "clk"} {
    set branch [expr {$gated ? "gated" : "ungated"}]
  } else {
    set branch all
  }
  dict lappend groups [list $port $branch] $pin
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  incr macros [[$inst getMaster] isBlock]
}
if {[llength $macro_pins] != $macros} {
  error "[llength $macro_pins] SRAM clock pins found among the registers, for $macros macros"
}

# ARRIVALS
# Each arrival counts from the clock edge at the port, which the SDC drives through a BUFx4 cell.
# A sink's arrival is midway between its early and late arrival under the SDC's derates, as
# sign-off takes it. The earliest early and the latest late arrival are given too.
proc sink_arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner\tclock\tbranch\tsinks\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tearly_min_ps\tlate_max_ps"
foreach key [lsort [dict keys $groups]] {
  lassign $key port branch
  if {$port ni {clk reg_clk}} {
    error "[llength [dict get $groups $key]] clock pins trace back to $port, not to a clock port"
  }
  set times {}
  set earlies {}
  set lates {}
  foreach pin [dict get $groups $key] {
    lassign [sink_arrivals $pin] time early late
    lappend times $time
    lappend earlies $early
    lappend lates $late
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $corner $port $branch \
    [llength $times] $minimum $mean $maximum [expr {$maximum - $minimum}] [tcl::mathfunc::min {*}$earlies] \
    [tcl::mathfunc::max {*}$lates]]
}

# SRAM CLOCK PINS
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry name port gated pin
  lassign [sink_arrivals $pin] time early late
  puts $report [format "%s\t%s\t%s\t1\t%.1f\t%.1f\t%.1f\t0.0\t%.1f\t%.1f" $corner $port \
    "sram [expr {$gated ? {gated} : {ungated}}] $name" $time $time $time $early $late]
}
close $report
