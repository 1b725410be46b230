import re

import pya

# Run as: klayout -zz -r flow/draw_markers.py -rd def=D -rd lefs="..." -rd markers=R -rd out=PNG -rd width=PIXELS
# Draws the die, the macros and each router marker, grown so that it shows.
options_in = {name: globals()[name] for name in ("def", "lefs", "markers", "out", "width")}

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
outline = source.find_layer(1, 0)

layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell("markers")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(top_source.bbox())

# MACROS
for instance in top_source.each_inst():
    cell = instance.cell
    if cell.bbox().width() * source.dbu > 5 and cell.bbox().height() * source.dbu > 5:
        top.shapes(macro_layer).insert(instance.bbox())

# MARKERS
grow = round(0.4 / layout.dbu)
count = 0
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(options_in["markers"]) as report:
    for line in report:
        match = pattern.search(line)
        if match:
            x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in match.groups())
            top.shapes(marker_layer).insert(pya.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
            count += 1

view = pya.LayoutView()
view.show_layout(layout, False)
for layer, color, pattern_index in ((1, 0x808080, 1), (2, 0x4060c0, 0), (3, 0xff2020, 0)):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern_index
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
width = int(options_in["width"])
height = max(60, int(width * box.height() / box.width()))
view.save_image(options_in["out"], width, height)
print(f"drew {count} markers into {options_in['out']}")
