# Picture of a routed layout: the signal layers M2 to M7 of a GDS, in the platform's layer
# colours, without the cells, fill and supply layers that hide them.
#   klayout -zz -r scripts/routed_picture.py -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd png=PNG
# The picture is 400 x 480 pixels. The script stops if the GDS has none of those layers.
import re
import sys
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
shown = 0
wanted = re.compile(r'\bM[2-7] drawing$')
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = bool(wanted.search(node.name.strip()))
    node.visible = visible
    if visible and not node.bbox().empty():
        shown += 1
    iterator.next()
if shown == 0:
    print('routed_picture: no M2 to M7 shapes in %s' % gds)
    sys.exit(1)
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.set_config('cell-box-visible', 'false')
view.max_hier()
view.zoom_fit()
view.save_image(png, 400, 480)
print('routed_picture: %d layers drawn' % shown)
