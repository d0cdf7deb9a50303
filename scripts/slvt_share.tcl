source [file join [file dirname [info script]] .. flow common.tcl]

set limit_percent 25.0
set input $::env(SLVT_INPUT)
if {![file exists $input]} {
  error "slvt_share: $input does not exist"
}

# DESIGN
switch -glob -- $input {
  *.odb {
    read_db $input
  }
  *.v {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $input
    link_design [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : $design}]
  }
  default {
    error "slvt_share: $input is neither a database (.odb) nor a netlist (.v)"
  }
}

# COUNT
# Taps, fill and decap are not logic and are left out. Every other cell must carry a Vt suffix.
array set count {L 0 R 0 SL 0 SRAM 0}
set cells 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
    error "slvt_share: [$instance getName] is a [$master getName], which has no ASAP7 Vt suffix"
  }
  incr count($vt)
  incr cells
}
if {$cells == 0} {
  error "slvt_share: $input holds no standard cells"
}

# RESULT
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "%-8s %8s %8s" Vt Cells Share]
foreach vt {L R SL SRAM} {
  puts [format "%-8s %8d %7.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
if {$share > $limit_percent} {
  puts [format "slvt_share: FAIL, %.1f%% of %d cells are SLVT, above %.0f%%" $share $cells $limit_percent]
  exit 1
}
puts [format "slvt_share: PASS, %.1f%% of %d cells are SLVT (limit %.0f%%)" $share $cells $limit_percent]
