# Input of the grid-layer DRC's own cases (make check-grid-drc-cases), run by KLayout:
#   klayout -b -r tests/cases/grid_drc_step.py -rd out=FILE.gds -rd step_nm=N
# Two 1.6 um M8 straps (layer 80/0) that meet end to end at x = 10 um. With step_nm = 0 they are one
# rectangle. With step_nm = 1 the second strap's top is 1 nm higher, so the merged shape has a 1 nm edge at
# (10, 1.6) um, as a bridge between straps of neighbouring grid regions had before the grid script kept each
# step at 0 or the layer's minimum step: the deck's M8.L.1 (minimum feature length 40 nm) flags it.
import pya

step = int(step_nm)  # noqa: F821 (set by -rd)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grid_drc_step")
m8 = layout.layer(80, 0)
top.shapes(m8).insert(pya.Box(0, 0, 10000, 1600))
top.shapes(m8).insert(pya.Box(10000, 0, 20000, 1600 + step))
layout.write(out)  # noqa: F821 (set by -rd)
