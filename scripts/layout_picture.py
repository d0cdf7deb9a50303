import os
import struct
import sys
import zlib

import numpy
import odb

# SETTINGS
database = os.environ.get('LAYOUT_DB', '')
picture = os.environ.get('LAYOUT_PNG', '')
title = os.environ.get('LAYOUT_TITLE', '')
if not database or not picture:
    sys.exit('layout_picture: LAYOUT_DB and LAYOUT_PNG must be set')
if not os.path.isfile(database):
    sys.exit('layout_picture: no database %s' % database)

die_pixels = 454                       # die height
margin_top = 12
margin_bottom = 34                     # two lanes of south pin ticks
margin_side = 18
legend_width = 196
bin_pixels = 2                         # density bin edge

background = (16, 18, 22)
text_colour = (230, 230, 230)
macro_fill = (58, 62, 70)
macro_edge = (245, 245, 245)

# CELL UNITS
# Cells are coloured by the unit in their instance name. ABC maps the engine as one module, so
# its gates carry the name u_engine alone, and an engine unit's name stays on its registers,
# clock gates and macro wrappers. Names without a unit belong to the top level or were made
# by the flow (buffers, clock tree).
units = [
    ('engine, no unit name', (78, 121, 167), ['u_engine']),
    ('stage buffer', (89, 161, 79), ['u_engine.u_stage_buf']),
    ('scheduler', (225, 87, 89), ['u_engine.u_sched']),
    ('tag table and allocator', (176, 122, 161), ['u_engine.u_tag_table', 'u_engine.u_tag_alloc']),
    ('response pipeline', (242, 142, 43), ['u_engine.u_rsp_pipe']),
    ('cursor, count, registers', (118, 183, 178), ['u_engine.u_cursor', 'u_engine.u_byte_count',
                                                   'u_engine.u_eng_regs']),
    ('always-on units', (237, 201, 72), ['u_reg_port', 'u_reg_cdc', 'u_aon_ctrl', 'u_pwr_seq',
                                         'u_credit', 'u_base_table', 'u_clamp_']),
    ('top level and buffers', (150, 150, 150), []),
]
density_levels = [0.3, 0.5, 0.7]       # cell area over bin area
density_alphas = [0.3, 0.55, 0.8, 1.0]

# PORT GROUPS
pin_groups = [
    ('response in', (255, 107, 107), ['rsp_']),
    ('DMA write out', (77, 208, 225), ['dma_']),
    ('request, credit, completion', (192, 224, 96), ['req_', 'crd_', 'cpl_']),
    ('register, power, reset', (255, 209, 102), ['reg_', 'pwr_', 'rst_n']),
    ('scan', (200, 160, 255), ['scan_']),
    ('clock', (255, 255, 255), ['clk']),
]

domains = [
    ('PD_ENG', 'engine, VDD_ENG', (30, 38, 52), (120, 180, 255)),
    ('PD_AON', 'always-on, VDD', (44, 40, 24), (255, 170, 40)),
]

# FONT
# Five by seven pixels in a cell of eight rows, one hex byte a row, bit 4 leftmost
glyphs = {
    ' ': '0000000000000000', '.': '00000000000c0c00', ',': '00000000000c0408',
    '_': '000000000000001f', '-': '0000001f00000000', '(': '0204080808040200',
    ')': '0804020202040800', '/': '0001020408100000', '=': '00001f001f000000',
    ':': '000c0c000c0c0000', '+': '0004041f04040000', '%': '1819020408130300',
    '0': '0e11131519110e00', '1': '040c040404040e00', '2': '0e11010204081f00',
    '3': '1f02040201110e00', '4': '02060a121f020200', '5': '1f101e0101110e00',
    '6': '0608101e11110e00', '7': '1f01020408080800', '8': '0e11110e11110e00',
    '9': '0e11110f01020c00',
    'A': '0e1111111f111100', 'B': '1e11111e11111e00', 'C': '0e11101010110e00',
    'D': '1c12111111121c00', 'E': '1f10101e10101f00', 'F': '1f10101e10101000',
    'G': '0e11101711110f00', 'H': '1111111f11111100', 'I': '0e04040404040e00',
    'J': '0702020202120c00', 'K': '1112141814121100', 'L': '1010101010101f00',
    'M': '111b151511111100', 'N': '1111191513111100', 'O': '0e11111111110e00',
    'P': '1e11111e10101000', 'Q': '0e11111115120d00', 'R': '1e11111e14121100',
    'S': '0f10100e01011e00', 'T': '1f04040404040400', 'U': '1111111111110e00',
    'V': '11111111110a0400', 'W': '1111111515150a00', 'X': '11110a040a111100',
    'Y': '1111110a04040400', 'Z': '1f01020408101f00',
    'a': '00000e010f110f00', 'b': '1010161911111e00', 'c': '00000e1010110e00',
    'd': '01010d1311110f00', 'e': '00000e111f100e00', 'f': '0609081c08080800',
    'g': '00000f11110f010e', 'h': '1010161911111100', 'i': '04000c0404040e00',
    'j': '020006020202120c', 'k': '1010121418141200', 'l': '0c04040404040e00',
    'm': '00001a1515111100', 'n': '0000161911111100', 'o': '00000e1111110e00',
    'p': '00001e11111e1010', 'q': '00000f11110f0101', 'r': '0000161910101000',
    's': '00000f100e011e00', 't': '08081c0808090600', 'u': '0000111111130d00',
    'v': '00001111110a0400', 'w': '0000111115150a00', 'x': '0000110a040a1100',
    'y': '00001111110f010e', 'z': '00001f0204081f00',
}
font = {}
for character, rows in glyphs.items():
    font[character] = numpy.array([[(int(rows[2 * row:2 * row + 2], 16) >> (4 - column)) & 1
                                    for column in range(5)] for row in range(8)], dtype=bool)


def text_mask(text, vertical=False):
    mask = numpy.zeros((8, 6 * len(text)), dtype=bool)
    for index, character in enumerate(text):
        mask[:, 6 * index:6 * index + 5] = font[character]
    mask = mask[:, :-1]
    return numpy.rot90(mask) if vertical else mask


def draw_text(image, text, left, top, colour, vertical=False):
    mask = text_mask(text, vertical)
    # Text that runs past the picture's edge is cut there.
    mask = mask[:max(0, image.shape[0] - top), :max(0, image.shape[1] - left)]
    image[top:top + mask.shape[0], left:left + mask.shape[1]][mask] = colour


# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
scale = die_pixels / die_height        # pixels a micron
die_columns = int(round(die_width * scale))
die_left = margin_side
die_top = margin_top
width = die_left + die_columns + margin_side + legend_width
height = die_top + die_pixels + margin_bottom


def column(x):
    return die_left + int(round((x - die.xMin()) / dbu * scale))


def row(y):
    return die_top + int(round((die.yMax() - y) / dbu * scale))


def fill_box(target, box, value):
    target[row(box.yMax()):row(box.yMin()), column(box.xMin()):column(box.xMax())] = value


image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = background

# POWER DOMAINS
domain_masks = []
for name, label, tint, edge in domains:
    region = block.findRegion(name)
    if region is None:
        sys.exit('layout_picture: no region %s in %s' % (name, database))
    mask = numpy.zeros((height, width), dtype=bool)
    for box in region.getBoundaries():
        fill_box(mask, box, True)
    image[mask] = tint
    domain_masks.append(mask)

# CELL DENSITY
bin_rows = (die_pixels + bin_pixels - 1) // bin_pixels
bin_columns = (die_columns + bin_pixels - 1) // bin_pixels
area = numpy.zeros((len(units), bin_rows, bin_columns))
skipped = {'CORE_SPACER', 'CORE_WELLTAP', 'BLOCK', 'ENDCAP'}
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in skipped or master.isBlock():
        continue
    name = inst.getName().replace('\\', '')
    unit = len(units) - 1
    best = 0
    for index, (_, _, prefixes) in enumerate(units):
        for prefix in prefixes:
            if name.startswith(prefix + '.') or (prefix.endswith('_') and name.startswith(prefix)):
                if len(prefix) > best:
                    unit, best = index, len(prefix)
    box = inst.getBBox()
    x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu * scale
    y = (die.yMax() - (box.yMin() + box.yMax()) / 2) / dbu * scale
    bin_row = min(int(y // bin_pixels), bin_rows - 1)
    bin_column = min(int(x // bin_pixels), bin_columns - 1)
    area[unit, bin_row, bin_column] += master.getWidth() * master.getHeight() / dbu ** 2
    cells += 1
if cells == 0:
    sys.exit('layout_picture: no placed cells in %s' % database)

# Each bin takes the sum of its three by three neighbours, to avoid speckle
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
area = sum(padded[:, 1 + down:1 + down + bin_rows, 1 + across:1 + across + bin_columns]
           for down in (-1, 0, 1) for across in (-1, 0, 1))
bin_area = 9 * (bin_pixels / scale) ** 2
density = area.sum(axis=0) / bin_area
level = numpy.digitize(density, density_levels)
leading = area.argmax(axis=0)
for bin_row, bin_column in zip(*numpy.nonzero(density > 0)):
    alpha = density_alphas[level[bin_row, bin_column]]
    colour = numpy.array(units[leading[bin_row, bin_column]][1])
    top = die_top + bin_row * bin_pixels
    left = die_left + bin_column * bin_pixels
    patch = image[top:top + bin_pixels, left:left + bin_pixels]
    patch[:] = (alpha * colour + (1 - alpha) * patch).astype(numpy.uint8)

# Domain edges are drawn over the cells, two pixels inside each region
for (_, _, _, edge), mask in zip(domains, domain_masks):
    inner = mask.copy()
    for _ in range(2):
        eroded = inner.copy()
        eroded[1:, :] &= inner[:-1, :]
        eroded[:-1, :] &= inner[1:, :]
        eroded[:, 1:] &= inner[:, :-1]
        eroded[:, :-1] &= inner[:, 1:]
        inner = eroded
    image[mask & ~inner] = edge

# MACROS
# Short labels from the instance names, upright where the macro is too narrow
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace('\\', '')
    parts = name.split('.')
    if 'u_stage_buf' in parts:
        label = parts[parts.index('u_stage_buf') + 1][2:].replace('_', ' ')
    elif 'u_cursor' in parts:
        label = 'cursor' + parts[parts.index('u_cursor') + 1][-1]
    elif 'u_byte_count' in parts:
        label = 'count'
    elif 'u_tag_table' in parts:
        label = 'tag'
    elif 'u_base_table' in parts:
        label = 'base'
    else:
        label = parts[-2][2:] if len(parts) > 1 else name
    macros.append((inst.getBBox(), label))
for box, label in macros:
    top, bottom, left, right = row(box.yMax()), row(box.yMin()), column(box.xMin()), column(box.xMax())
    image[top:bottom, left:right] = macro_fill
    image[top:bottom, [left, right - 1]] = macro_edge
    image[[top, bottom - 1], left:right] = macro_edge
    vertical = 6 * len(label) + 4 > right - left
    mask = text_mask(label, vertical)
    draw_text(image, label, (left + right - mask.shape[1]) // 2, (top + bottom - mask.shape[0]) // 2,
              text_colour, vertical)

# DIE
die_bottom = die_top + die_pixels
die_right = die_left + die_columns
image[die_top - 1, die_left - 1:die_right + 1] = text_colour
image[die_bottom, die_left - 1:die_right + 1] = text_colour
image[die_top - 1:die_bottom + 1, die_left - 1] = text_colour
image[die_top - 1:die_bottom + 1, die_right] = text_colour

# PINS
# A tick outside the die edge of each port. Scan ports take an outer lane because they lie
# over the other south pins on a higher layer, and the clock tick crosses both lanes.
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ('POWER', 'GROUND'):
        continue
    name = bterm.getName()
    group = next((index for index, (_, _, prefixes) in enumerate(pin_groups)
                  if any(name.startswith(prefix) for prefix in prefixes)), None)
    if group is None:
        sys.exit('layout_picture: port %s is in no pin group' % name)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        label, colour, _ = pin_groups[group]
        lane, length = {'scan': (8, 5), 'clock': (1, 12)}.get(label, (1, 5))
        distances = {'west': x - die.xMin(), 'east': die.xMax() - x,
                     'south': y - die.yMin(), 'north': die.yMax() - y}
        side = min(distances, key=distances.get)
        if side == 'west':
            image[row(y), die_left - lane - length - 1:die_left - lane - 1] = colour
        elif side == 'east':
            image[row(y), die_right + lane + 1:die_right + lane + length + 1] = colour
        elif side == 'south':
            image[die_bottom + lane + 1:die_bottom + lane + length + 1, column(x)] = colour
        else:
            image[die_top - lane - length - 1:die_top - lane - 1, column(x)] = colour
        pins += 1

# LEGEND
left = die_right + margin_side + 4
top = margin_top
design = block.getName()
draw_text(image, design, left, top, text_colour)
top += 11
if title:
    draw_text(image, title, left, top, text_colour)
    top += 11
draw_text(image, '%.2f x %.2f um' % (die_width, die_height), left, top, text_colour)
top += 20

draw_text(image, 'Power domains', left, top, text_colour)
top += 12
for name, label, tint, edge in domains:
    image[top:top + 9, left:left + 12] = tint
    image[top:top + 9, [left, left + 11]] = edge
    image[[top, top + 8], left:left + 12] = edge
    draw_text(image, '%s %s' % (name, label), left + 18, top + 1, text_colour)
    top += 13
top += 8

draw_text(image, 'Cells by unit name', left, top, text_colour)
top += 12
for label, colour, _ in units:
    image[top:top + 9, left:left + 12] = colour
    draw_text(image, label, left + 18, top + 1, text_colour)
    top += 13
draw_text(image, 'sparse', left, top + 1, text_colour)
for index, alpha in enumerate(density_alphas):
    shade = alpha * numpy.array(units[0][1]) + (1 - alpha) * numpy.array(domains[0][2])
    image[top:top + 9, left + 42 + 14 * index:left + 54 + 14 * index] = shade.astype(numpy.uint8)
draw_text(image, 'dense', left + 42 + 14 * len(density_alphas) + 4, top + 1, text_colour)
top += 21

draw_text(image, 'SRAM macros', left, top, text_colour)
top += 12
image[top:top + 9, left:left + 12] = macro_fill
image[top:top + 9, [left, left + 11]] = macro_edge
image[[top, top + 8], left:left + 12] = macro_edge
draw_text(image, '%d placed' % len(macros), left + 18, top + 1, text_colour)
top += 21

draw_text(image, 'Pins by group', left, top, text_colour)
top += 12
for label, colour, _ in pin_groups:
    image[top + 4, left:left + 12] = colour
    image[top + 3:top + 6, left + 5:left + 7] = colour
    draw_text(image, label, left + 18, top + 1, text_colour)
    top += 13
if top > height:
    sys.exit('layout_picture: the legend does not fit')

# PNG
# An indexed picture, since it has few colours
packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2]
colours, indices = numpy.unique(packed, return_inverse=True)
if len(colours) > 256:
    sys.exit('layout_picture: %d colours, more than a palette holds' % len(colours))
indices = indices.reshape(height, width).astype(numpy.uint8)
palette = b''.join(struct.pack('>BBB', (value >> 16) & 255, (value >> 8) & 255, value & 255) for value in colours)
raw = b''.join(b'\x00' + indices[line].tobytes() for line in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(picture, 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n')
    handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
    handle.write(chunk(b'PLTE', palette))
    handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    handle.write(chunk(b'IEND', b''))
print('layout_picture: %s, %d x %d pixels, %d cells, %d macros, %d pins' % (picture, width, height, cells, len(macros), pins))
