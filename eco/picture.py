"""Picture of the ECO layout with the cells that the 1.0 layout does not have marked.

Usage: picture.py START_DEF ECO_DEF OUTPUT_PNG LEF...
Start cells are grey, new cells red, memories outlined. Fill, decaps and taps are left out.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, eco_def, output = sys.argv[1:4]
lefs = sys.argv[4:]

sizes = {}
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            master = words[1]
        elif words[:1] == ['SIZE'] and master:
            sizes[master] = (float(words[1]), float(words[3]))


def components(path):
    found = {}
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', section):
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x) / units, int(y) / units, orient)
    return found, die


start, _ = components(start_def)
eco, die = components(eco_def)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('pimb')
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(['outline', 'memory', 'start', 'new'])}
top.shapes(layers['outline']).insert(db.DBox(*die))
marked = 0
for name, (master, x, y, orient) in eco.items():
    if re.match(r'(FILLER|DECAP|TAPCELL)', master):
        continue
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    kind = 'memory' if master.startswith('fakeram') else ('start' if name in start else 'new')
    marked += kind == 'new'
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.set_config('cell-box-visible', 'false')
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, colour, dither in (('outline', 0x000000, 1), ('memory', 0x4060a0, 1), ('start', 0xb8b8b8, 0), ('new', 0xd01010, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{layers[kind]}/0@1'
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, 1600, 1012)
print(f'{output}: {marked} new cells marked')
