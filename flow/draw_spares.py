import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import spare_table  # noqa: E402

# Run as: klayout -zz -r flow/draw_spares.py -rd def=D -rd lefs="..." -rd prefix=spare_ -rd out=PNG -rd width=PIXELS
# Draws the die, the macros, the placed cells and each spare cluster, grown
# so that it shows, with its name, and each used spare in a colour of its own.
options_in = {name: globals()[name] for name in ("def", "lefs", "prefix", "out", "width")}


# The layout tool ends a script that raises SystemExit with status 0, so a fault prints and exits by hand.
def fail(message):
    print(message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    sys.exit(1)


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
used_layer = layout.layer(7, 0)
used_text_layer = layout.layer(8, 0)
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
    fail(f"error: no instance named {options_in['prefix']}* in {options_in['def']}")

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

# USED SPARES
# The table's rules decide which spares are used, and a spare whose wiring
# they cannot read stops the picture rather than be drawn as free.
try:
    _, _, components, nets, def_faults = spare_table.read_def(options_in["def"])
except spare_table.SpareError as error:
    fail(f"error: {error}")
used, use_faults = spare_table.spare_use(components, nets)
if def_faults or use_faults:
    fail("\n".join(f"error: {fault}" for fault in def_faults + use_faults))
masters = {name: master for name, master, _ in components}
labels = {}
for name, _, location, _, _ in used:
    if location is None:
        fail(f"error: used spare {name} is not placed")
    cell = source.cell(masters[name])
    if cell is None:
        fail(f"error: used spare {name} has master {masters[name]}, which the LEFs do not hold")
    corner = pya.Point(round(location[0] / scale), round(location[1] / scale))
    box = pya.Box(corner, corner + pya.Vector(cell.bbox().width(), cell.bbox().height()))
    top.shapes(used_layer).insert(box.enlarged(grow // 2, grow // 2))
    cluster = name.split("__")[0]
    labels[cluster] = labels.get(cluster, 0) + 1
    label = pya.Text(name, pya.Trans(pya.Point(box.left, box.bottom - (1 + 2 * labels[cluster]) * grow)))
    top.shapes(used_text_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
layers = ((1, 0x808080, 1), (2, 0x4060c0, 0), (3, 0xd0d0d0, 0), (4, 0xff2020, 0), (5, 0xff9900, 0), (6, 0x000000, 0),
          (7, 0x00a040, 0), (8, 0x00a040, 0))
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
print(f"drew {len(clusters)} spare clusters and {len(used)} used spares into {options_in['out']}")
