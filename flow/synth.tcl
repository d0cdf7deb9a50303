yosys -import
source [file join [file dirname [info script]] common.tcl]
package require json

set clock_period_ps 1111

# LIBRARIES
set libraries [liberty_files slow]
foreach library $libraries {
  read_liberty -lib $library
}

# Mapping uses the Vt flavours in SYNTH_VT only. The others stay in the dont-use list, so that
# SLVT enters later only where the placed timing needs it.
set map_dont_use $dont_use
foreach vt $vt_tags {
  if {$vt ni $::env(SYNTH_VT)} {
    lappend map_dont_use *_ASAP7_75t_$vt
  }
}
set map_libraries {}
foreach library $libraries {
  foreach vt $::env(SYNTH_VT) {
    if {[string match *_[dict get $vt_names $vt]_* [file tail $library]]} {
      lappend map_libraries -liberty $library
    }
  }
}
set dont_use_args {}
foreach pattern $map_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_library $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names [lindex $vt_tags 0]]_SS_nldm_220123.lib

# ELABORATION
read_slang --threads $::env(THREADS) --keep-hierarchy --top $design -G TAGS=$::env(TAGS) {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The engine stays a module of its own until mapping is done, so that every engine cell,
# ABC's included, is named u_engine.* once it is flattened. The floorplan finds the engine
# supply domain by that prefix. The RTL instantiates every clock gate, so no gate is
# inferred here. The adder map is left out and ABC maps the arithmetic for delay.
# State machines keep the RTL's encoding (-nofsm). With Yosys's default re-encoding, the
# register-port state machine of eng_regs got new state bits and output registers that the
# RTL does not have, and sign-off's RTL check of run r8 found 1,443 register next states
# unmatched, beginning with the registers that this state machine loads.
setattr -mod -set keep_hierarchy 1 a2a_engine*
synth -top $design -flatten -noabc -nofsm
opt -purge

# Flops are named after their output bits before mapping, so that the netlist keeps the
# register names of the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# MAPPING
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_master"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period_ps {*}$map_libraries {*}$dont_use_args -constr $build_dir/abc.constr

# Cells that ABC made have private names, which flatten would not prefix.
yosys rename -enumerate a2a_engine*/c:*
setattr -mod -unset keep_hierarchy a2a_engine*
flatten
splitnets

# splitnets adds its one-bit wires in an order that differs from run to run. The design is
# sorted by name here, before the tie cells and buffers are added in wire order. It is not
# sorted before mapping, because ABC's result follows the order in which it reads the cells.
sort
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_master A Y
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# REPORTS
set stat_options {}
foreach library $libraries {
  lappend stat_options -liberty $library
}
tee -q -o $reports_dir/synth_stat.txt stat {*}$stat_options
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_options

set stat_file [open $build_dir/synth_stat.json]
set stat_text [read $stat_file]
close $stat_file
set stat_text [string range $stat_text [string first "\{" $stat_text] end]
set stat [json::json2dict $stat_text]
set top_stat [dict get $stat modules "\\$design"]

array set count {cells 0 logic 0 buffers 0 ties 0 flops 0 macros 0 L 0 R 0 SL 0}
array set area {cells 0.0 macros 0.0}
set cell_areas {}
foreach library $libraries {
  set handle [open |[list zcat -f $library]]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> cell_area]} {
      dict set cell_areas $cell $cell_area
      set cell ""
    }
  }
  close $handle
}

dict for {type number} [dict get $top_stat num_cells_by_type] {
  if {![dict exists $cell_areas $type]} {
    error "cell type $type has no Liberty area"
  }
  if {$type in $macro_masters} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $number * [dict get $cell_areas $type]}]
    continue
  }
  incr count(cells) $number
  set area(cells) [expr {$area(cells) + $number * [dict get $cell_areas $type]}]
  regexp {_ASAP7_75t_(L|R|SL)$} $type -> vt
  incr count($vt) $number
  if {[string match BUF* $type] || [string match HB* $type]} {
    incr count(buffers) $number
  } elseif {[string match TIE* $type]} {
    incr count(ties) $number
  } else {
    incr count(logic) $number
  }
  if {[string match DFF* $type] || [string match SDF* $type]} {
    incr count(flops) $number
  }
}

set report [open $reports_dir/synth_cells.txt w]
puts $report [format "%-36s %12s" "Figure" "Value"]
puts $report [format "%-36s %12d" "Standard cells" $count(cells)]
puts $report [format "%-36s %12d" "Logic cells (no buffers, no ties)" $count(logic)]
puts $report [format "%-36s %12d" "Buffers" $count(buffers)]
puts $report [format "%-36s %12d" "Tie cells" $count(ties)]
puts $report [format "%-36s %12d" "Flops" $count(flops)]
puts $report [format "%-36s %12d" "Macros" $count(macros)]
puts $report [format "%-36s %12.1f" "Standard-cell area (um2)" $area(cells)]
puts $report [format "%-36s %12.1f" "Macro area (um2)" $area(macros)]
foreach vt $vt_tags {
  set share [expr {100.0 * $count($vt) / max(1, $count(cells))}]
  puts $report [format "%-36s %12.1f" "[dict get $vt_names $vt] share of cells (%)" $share]
}
close $report

set area_file [open $build_dir/synth_area.txt w]
puts $area_file [format %.3f $area(cells)]
close $area_file
