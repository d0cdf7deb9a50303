# Map of the detailed router's violations: the markers of a router report (-output_drc) are
# counted in 4.32 um bins and drawn by KLayout over the die and the macro outlines, as the
# global-route stage draws its congestion.
#   VIOLATION_DB      database that gives the die and the macros (a routed .odb)
#   VIOLATION_REPORT  the router's violation report
#   VIOLATION_PNG     picture to write; a table of the bins is written beside it (.tsv)
# Bins with 1 to 4 markers are blue, 5 to 19 yellow, 20 to 79 orange, and 80 or more red.
# The script fails on a report that it cannot read: a line it does not know, or no marker.
foreach name {VIOLATION_DB VIOLATION_REPORT VIOLATION_PNG} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VIOLATION_DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set bin 4.32
array set count {}
array set kinds {}
set markers 0
set handle [open $::env(VIOLATION_REPORT) r]
set kind ""
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    continue
  } elseif {[regexp {^\s+(srcs|comment):} $line]} {
    continue
  } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    set column [expr {int(($x0 + $x1) / 2.0 / $bin)}]
    set row [expr {int(($y0 + $y1) / 2.0 / $bin)}]
    incr count($column,$row)
    incr kinds($kind,$layer)
    incr markers
  } elseif {[string trim $line] ne ""} {
    error "unread line in $::env(VIOLATION_REPORT): $line"
  }
}
close $handle
if {$markers == 0} {
  error "no marker in $::env(VIOLATION_REPORT)"
}

set table [file rootname $::env(VIOLATION_PNG)].tsv
set handle [open $table w]
puts $handle "x0_um\ty0_um\tx1_um\ty1_um\tmarkers"
foreach key [lsort [array names count]] {
  lassign [split $key ,] column row
  puts $handle [format "%.2f\t%.2f\t%.2f\t%.2f\t%d" [expr {$column * $bin}] [expr {$row * $bin}] \
    [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] $count($key)]
}
close $handle

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [format "(%d, %d, %d, %d)" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set script [file rootname $::env(VIOLATION_PNG)].py
set handle [open $script w]
puts $handle "import pya

layout = pya.Layout()
layout.dbu = 1.0 / $dbu
top = layout.create_cell('violations')
colours = \[0x2c7bb6, 0xffffbf, 0xfdae61, 0xd7191c\]
bounds = \[1, 5, 20, 80\]
levels = \[layout.layer(index + 1, 0) for index in range(len(colours))\]
outline = layout.layer(10, 0)
die = layout.layer(12, 0)
top.shapes(die).insert(pya.Box(0, 0, [$die xMax], [$die yMax]))
for line in list(open('$table'))\[1:\]:
    x0, y0, x1, y1, markers = line.split()
    level = max(index for index, bound in enumerate(bounds) if int(markers) >= bound)
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    top.shapes(levels\[level\]).insert(box)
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
for layer_index, colour in ((outline, 0x000000), (die, 0x000000)):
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
view.save_image('$::env(VIOLATION_PNG)', 400, 480)"
close $handle
exec klayout -zz -r $script >@ stdout 2>@ stderr

puts [format "%-36s %12d" "Markers" $markers]
foreach key [lsort [array names kinds]] {
  lassign [split $key ,] kind layer
  puts [format "%-30s %-5s %12d" $kind $layer $kinds($key)]
}
