source [file join [file dirname [info script]] common.tcl]
set flow_dir [file normalize [file dirname [info script]]]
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
read_db $build_dir/12_gates.odb
set ::clock_tree_built 1
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# The deck wants every row filled. Decap cells are left out, because after routing they
# can break the spacing to wires. Each filler joins the domain of the region that holds it.
# The soft blockages in front of the macro pin edges are taken off first, so that their rows
# are filled too.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement -prefix FILLER_ [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set fillers [dict create PD_AON 0 PD_ENG 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [string match FILLER* [[$inst getMaster] getName]]} {
    set domain [instance_domain $inst]
    [$block findGroup $domain] addInst $inst
    dict incr fillers $domain
  }
}
check_placement -verbose

# Every site of every row must be covered by a cell.
proc empty_sites {} {
  set block [ord::get_db_block]
  set covered [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set empty 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $covered [$box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $covered [$box yMin]]]
    }
    set x [$box xMin]
    foreach span $spans {
      lassign $span left right
      if {$right <= $x || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        incr empty [expr {($left - $x) / $width}]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      incr empty [expr {([$box xMax] - $x) / $width}]
    }
  }
  return $empty
}

set empty [empty_sites]
if {$empty > 0} {
  error "$empty row sites are left empty after fill"
}

# SUPPLIES
set supplies [connect_supplies]
foreach net [list $aon_supply $engine_supply $ground] {
  check_power_grid -net $net
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# GDS
# KLayout reads the DEF with the platform's layer map and merges the cell layouts. The
# LEF paths of a .lyt count from the DEF's folder, so a run-time copy names them in full.
# The fakeram and fakeregfile macros have no layout and stay empty cells.
set gds_files [lmap vt $vt_tags {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
set lyt_file $build_dir/final.lyt
set handle [open $platform_dir/KLayout/asap7.lyt r]
set lyt [read $handle]
close $handle
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {format "<lef-files>%s</lef-files>" $lef}] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt]} {
  error "no lef-files entry in the platform's .lyt"
}
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$platform_dir/KLayout</base-path>" lyt
set handle [open $lyt_file w]
puts -nonewline $handle $lyt
close $handle

# KLayout's reader joins a wire run whose first or last segment is shorter than the wire's width
# and whose end point names its own extension (a wire that ends just past a via or on a macro
# pin), and draws the whole path with that end's extension. The segment before it then loses its
# default extension: run r8's GDS missed 138 database shapes on M2 and M4 so (sign-off's LVS).
# flow/def_wire_ends.py draws the segments of such runs again, each with its own extensions.
set wire_widths [join [lmap layer_name {M2 M3 M4 M5 M6 M7} {
  format "'%s': %d" $layer_name [[[ord::get_db_tech] findLayer $layer_name] getWidth]
}] {, }]
if {[[ord::get_db_block] getDefUnits] != [[ord::get_db_tech] getDbUnitsPerMicron]} {
  error "the DEF's units differ from the database's, which flow/def_wire_ends.py assumes"
}
set stream_script $build_dir/final_gds.py
set handle [open $stream_script w]
puts $handle "import re
import sys
import pya
sys.path.insert(0, '$flow_dir')
from def_wire_ends import short_end_boxes

technology = pya.Technology()
technology.load('$lyt_file')
layout = pya.Layout()
layout.read('$build_dir/final.def', technology.load_layout_options)
top = layout.cell('$design')
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
        cell.clear()
for gds in [join [lmap file $gds_files {format '%s' $file}] {, }]:
    layout.read(gds)

boxes, runs = short_end_boxes('$build_dir/final.def', {$wire_widths})
units = [[ord::get_db_tech] getDbUnitsPerMicron].0
redrawn = 0
for layer_name, layer_boxes in boxes.items():
    indexes = \[index for index in layout.layer_indexes()
               if layout.get_info(index).name == layer_name and layout.get_info(index).datatype == 0\]
    if len(indexes) != 1:
        print('gds: %d layers named %s with datatype 0' % (len(indexes), layer_name))
        sys.exit(1)
    for x0, y0, x1, y1 in layer_boxes:
        top.shapes(indexes\[0\]).insert(pya.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
        redrawn += 1
print('gds: %d wire runs with a short end, %d segments drawn again' % (runs, redrawn))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell('$design').copy_tree(top)
allowed = re.compile(r'fake.*')
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print('gds: cell %s has no layout' % cell.name)
        errors += 1
    if cell.name != '$design' and cell.parent_cells() == 0:
        print('gds: orphan cell %s' % cell.name)
        errors += 1
if errors:
    sys.exit(1)
stream.write('$build_dir/final.gds')
print('gds: %d cells written' % stream.cells())"
close $handle
exec klayout -zz -r $stream_script >@ stdout 2>@ stderr

write_picture $build_dir/final.def $reports_dir/final.png

# EXTRACTION AND TIMING
# The extractor needs its process corner named first.
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
# After the SPEF, so that the port budgets count from the register nearest the mean arrival
# of the routed layout, as in the ECO.
read_constraints

# REPORTS
utilization_report $reports_dir/final.txt
set report [open $reports_dir/final.txt a]
foreach domain {PD_AON PD_ENG} supply [list $aon_supply $engine_supply] {
  puts $report [format "%-36s %12d" "Fillers in $domain" [dict get $fillers $domain]]
  puts $report [format "%-36s %12d" "Instances on $supply" [dict get $supplies $domain]]
}
puts $report [format "%-36s %12d" "Empty row sites" $empty]
puts $report [format "%-36s %12.1f" "Setup WNS, slow (ps)" [sta::worst_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Setup TNS, slow (ps)" [sta::total_negative_slack -corner slow -max]]
puts $report [format "%-36s %12.1f" "Hold WNS, fast (ps)" [sta::worst_slack -corner fast -min]]
puts $report [format "%-36s %12.1f" "Hold WNS, slow (ps)" [sta::worst_slack -corner slow -min]]
puts $report [format "%-36s %12d" "Run time (s)" [expr {[clock seconds] - $start}]]
close $report

set timing $reports_dir/final_timing.txt
report_clock_skew -setup -scenes slow -digits 1 > $timing
report_clock_skew -hold -scenes fast -digits 1 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
