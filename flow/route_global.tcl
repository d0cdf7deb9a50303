source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] legalize.tcl]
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
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer M5
# SLVT and the HB delay cells are allowed, as in the tree step.
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING MODEL
# M1 holds the cell pins and rails and is reached only for pin access. M8 and M9 carry the
# supplies alone.
set_routing_layers -signal M2-M7 -clock M4-M7
# Nine tenths of the overflow in every run was on the horizontal layers, round the staging
# banks, whose pins fill every M4 track of their data spans. On run r7's tree database a
# reserve of 0.25 on every layer left an overflow of 10,087 after five extra iterations; with
# no reserve on M2, M4 and M6 and 0.10 on the vertical layers it was 30, and 0 after ten.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# The overflow is the last figure of the router's final congestion table.
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in the global router's output"
  }
  return $overflow
}


# GLOBAL ROUTE
# Every fifth extra iteration writes its congestion report, so that a run that does not
# converge shows where it stands. The first layout's route ended its 30 extra iterations
# with an overflow of 204 out of 2.9 million used tracks, from 9,513 after two. Such a
# remainder is left to the detailed router, and anything above 500 stops the stage.
set overflow_limit 500
pin_access
utl::teeStringBegin
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports_dir/congestion.rpt \
  -congestion_report_iter_step 5 \
  -allow_congestion \
  -verbose
set overflow [route_overflow [utl::teeStringEnd]]
if {$overflow > $overflow_limit} {
  error "global route left an overflow of $overflow, over $overflow_limit"
}

# TIMING REPAIR
# Wires now follow their routes, so the repair sees the detours. Moved and new cells are
# rerouted incrementally.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# The functional SDC holds scan_en at 0, and repair_design passes over a constant net, so the
# scan-enable tree would keep the sizes that placement estimates gave it. It is lifted for the
# time of the repair, as in the tree stage.
unset_case_analysis [get_ports scan_en]
# The routes' estimate reads lower slews than the extracted layout: on run r24 about 50 pins
# that this repair had met read up to 0.44 ns at SS in sign-off against 0.32 ns. A 10% margin.
repair_design -slew_margin 10
set split_buffers [split_mixed_buffers]
if {[llength $split_buffers] > 0} {
  repair_design -slew_margin 10
  lappend split_buffers {*}[split_mixed_buffers]
}
puts "route_global: [llength $split_buffers] buffers serving both domains split"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
# On run r13 the hold repair stopped at its first move with GRT-0228 (an edge usage of 65534
# against a limit of 3,300 at gcell (2, 48), a count below zero) inside the incremental route,
# also when the incremental route was opened again after the setup repair. The incremental
# route is closed after the setup repair, the hold repair reads placement estimates, and the
# whole design is routed again afterwards. Placement estimates see less hold trouble than the
# routes: on r13 the repair met +10 ps on its own estimate, and the stage's report read
# -20.2 ps at the fast corner on the routes, which the ECO after detailed routing repairs.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
set repair_cells [assign_new_cells]
set supplies [connect_supplies]
legalize
check_placement -verbose
utl::teeStringBegin
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports_dir/congestion_hold.rpt \
  -allow_congestion \
  -verbose
set overflow_hold [route_overflow [utl::teeStringEnd]]
if {$overflow_hold > $overflow_limit} {
  error "global route after the hold repair left an overflow of $overflow_hold, over $overflow_limit"
}
# The figure after repair is the number of route guides that the router marks congested.
set overflow_after 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      incr overflow_after
    }
  }
}
if {$overflow_after > $overflow_limit} {
  error "global route after repair left $overflow_after congested guides, over $overflow_limit"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so both steps are expected to find nothing.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports_dir/groute_antennas.txt

# CONGESTION PICTURE
# The routed demand of each 4.32 um bin (guide length on M2 to M7) over its track length,
# drawn by KLayout over the macro outlines. Bins over 90% are red, and overflowing bins are
# outlined in white.
set bin [expr {round(4.32 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
array set demand {}
array set congested {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      continue
    }
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row * $bin < [$box yMax]} {incr row} {
        set left [expr {max([$box xMin], $column * $bin)}]
        set right [expr {min([$box xMax], ($column + 1) * $bin)}]
        set bottom [expr {max([$box yMin], $row * $bin)}]
        set top [expr {min([$box yMax], ($row + 1) * $bin)}]
        set length [expr {$horizontal ? $right - $left : $top - $bottom}]
        set demand($column,$row) [expr {[info exists demand($column,$row)] ? $demand($column,$row) + $length : $length}]
        if {[$guide isCongested]} {
          set congested($column,$row) 1
        }
      }
    }
  }
}

# Track length of one bin, less the 25% that the router keeps back on each layer
set capacity 0.0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set capacity [expr {$capacity + 0.75 * $bin * $bin / double([$layer getPitch])}]
}

set bins_file $reports_dir/congestion_bins.tsv
set handle [open $bins_file w]
foreach key [array names demand] {
  lassign [split $key ,] column row
  puts $handle [format "%d\t%d\t%d\t%d\t%.3f\t%d" [expr {$column * $bin}] [expr {$row * $bin}] \
    [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] [expr {$demand($key) / $capacity}] \
    [info exists congested($key)]]
}
close $handle
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [format "(%d, %d, %d, %d)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set picture_script $reports_dir/congestion.py
set handle [open $picture_script w]
puts $handle "import pya

layout = pya.Layout()
layout.dbu = 1.0 / $dbu
top = layout.create_cell('congestion')
colours = \[0x2c7bb6, 0xabd9e9, 0xffffbf, 0xfdae61, 0xd7191c\]
levels = \[layout.layer(index + 1, 0) for index in range(len(colours))\]
outline = layout.layer(10, 0)
overflow = layout.layer(11, 0)
die = layout.layer(12, 0)
top.shapes(die).insert(pya.Box(0, 0, [$die xMax], [$die yMax]))
for line in open('$bins_file'):
    x0, y0, x1, y1, ratio, hot = line.split()
    level = min(len(colours) - 1, int(float(ratio) / 0.225))
    top.shapes(levels\[level\]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
    if hot == '1':
        top.shapes(overflow).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
for box in \[[join $macros {, }]\]:
    top.shapes(outline).insert(pya.Box(*box))

view = pya.LayoutView()
view.show_layout(layout, True)
view.clear_layers()
for layer_index, colour in zip(levels, colours):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for layer_index, colour in ((outline, 0x000000), (overflow, 0xffffff), (die, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.set_config('background-color', '#808080')
view.set_config('grid-visible', 'false')
view.max_hier()
view.zoom_fit()
view.save_image('$reports_dir/congestion.png', 800, 960)"
close $handle
exec klayout -zz -r $picture_script >@ stdout 2>@ stderr

# REPORTS
estimate_parasitics -global_routing
utilization_report $reports_dir/groute.txt
set report [open $reports_dir/groute.txt a]
foreach domain {PD_AON PD_ENG} supply [list $aon_supply $engine_supply] {
  puts $report [format "%-36s %12d" "Repair cells in $domain" [dict get $repair_cells $domain]]
  puts $report [format "%-36s %12d" "Instances on $supply" [dict get $supplies $domain]]
}
puts $report [format "%-36s %12d" "Buffers split by domain" [llength $split_buffers]]
puts $report [format "%-36s %12d" "Overflow, first route" $overflow]
puts $report [format "%-36s %12d" "Congested guides, after repair" $overflow_after]
puts $report [format "%-36s %12.1f" "Setup WNS, slow (ps)" [sta::worst_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Setup TNS, slow (ps)" [sta::total_negative_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Hold WNS, fast (ps)" [sta::worst_slack -corner fast -min]]
puts $report [format "%-36s %12.1f" "Hold WNS, slow (ps)" [sta::worst_slack -corner slow -min]]
puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
close $report

set timing $reports_dir/groute_timing.txt
report_clock_skew -setup -scenes slow -digits 1 > $timing
report_clock_skew -hold -scenes fast -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $build_dir/8_groute.odb
