import re

import pya

# Run as: klayout -zz -r flow/draw_spares.py -rd def=D -rd lefs="..." -rd prefix=spare_ -rd out=PNG -rd width=PIXELS
# Draws the die, the macros, the placed cells and each spare cluster, grown
# so that it shows, with its name.
options_in = {name: globals()[name] for name in ("def", "lefs", "prefix", "out", "width")}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = options_in["lefs"].split()
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 1/0"
source = pya.Layout()
source.read(options_in["def"], options)
top_source = source.top_cells()[0]

layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell("spares")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
unit_layer = layout.layer(4, 0)
grid_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)
top.shapes(die_layer).insert(top_source.bbox())

# MACROS AND CELLS
for instance in top_source.each_inst():
    box = instance.bbox()
    if box.width() * source.dbu > 5 and box.height() * source.dbu > 5:
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)

# SPARE CLUSTERS
name_pattern = re.compile(r"^\s*- " + re.escape(options_in["prefix"]) + r"(\w+?)_(\d+)__\w+ \S+ .*\( (-?\d+) (-?\d+) \)")
scale = 1.0
clusters = {}
with open(options_in["def"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = layout.dbu * float(line.split()[3])
        match = name_pattern.match(line)
        if match:
            unit, index, x, y = match.groups()
            point = (round(int(x) / scale), round(int(y) / scale))
            clusters.setdefault((unit, index), []).append(point)
if not clusters:
    raise SystemExit(f"no instance named {options_in['prefix']}* in {options_in['def']}")

grow = round(1.5 / layout.dbu)
height = round(0.27 / layout.dbu)
for (unit, index), points in sorted(clusters.items()):
    left = min(x for x, y in points)
    right = max(x for x, y in points) + round(1.35 / layout.dbu)
    bottom = min(y for x, y in points)
    box = pya.Box(left - grow, bottom - grow, right + grow, bottom + height + grow)
    top.shapes(grid_layer if unit == "grid" else unit_layer).insert(box)
    label = pya.Text(f"{unit}_{index}", pya.Trans(pya.Point(left, bottom + height + 2 * grow)))
    top.shapes(text_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
layers = ((1, 0x808080, 1), (2, 0x4060c0, 0), (3, 0xd0d0d0, 0), (4, 0xff2020, 0), (5, 0xff9900, 0), (6, 0x000000, 0))
for layer, color, pattern_index in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern_index
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "1.2")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
width = int(options_in["width"])
image_height = max(60, int(width * box.height() / box.width()))
view.save_image(options_in["out"], width, image_height)
print(f"drew {len(clusters)} spare clusters into {options_in['out']}")
