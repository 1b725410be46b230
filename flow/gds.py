import os
import re
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def=D -rd out=G -rd lyt=T -rd lefs="..." -rd gds="..." -rd allow_empty=RE
options_in = {name: globals()[name] for name in ("def", "out", "lyt", "lefs", "gds", "allow_empty")}

# READ THE DEF
# Cells come in empty and take their layouts from the GDS files below, so
# every instance stays a cell instance.
technology = pya.Technology()
technology.load(options_in["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in options_in["lefs"].split()]
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(options_in["def"], options)
top = layout.top_cells()[0]
used = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
for path in options_in["gds"].split():
    layout.read(path)

empty = sorted(name for name in used if layout.cell(name).is_empty())
allowed = re.compile(options_in["allow_empty"])
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    print(f"error: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)
if empty:
    print(f"note: {len(empty)} cells stay empty: {' '.join(empty)}")

# PINS
# The DEF's pin shapes land on datatype 251 only, so each is copied onto its
# metal, where the wires that reach it from outside can meet it.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(metal).insert(shape)
        copied += 1
print(f"copied {copied} pin shapes onto their metal")

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# Without the writer's clock in the headers, a rebuild from the same DEF
# gives the same file, which a sign-off run of it still matches.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(options_in["out"], save)
print(f"wrote {options_in['out']}: top cell {top.name}, {len(used)} cells")
