#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps  # noqa: E402
import ir_sum  # noqa: E402

# LAYERS
# Sheet resistance is the platform's resistance per micron at the layer's
# minimum width, as the parasitics use it. The platform gives M8 and M9 none,
# so those two take the extraction rules' figures.
OHMS_PER_UM = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005,
               "M6": 11.8619, "M7": 12.5311, "M8": 8.44656, "M9": 8.89465}
MIN_WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
             "M6": 0.032, "M7": 0.032, "M8": 0.040, "M9": 0.040}
SHEET = {layer: OHMS_PER_UM[layer] * MIN_WIDTH[layer] for layer in OHMS_PER_UM}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
LAYER_INDEX = {layer: index for index, layer in enumerate(STACK)}

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
# A via array longer than this along a rail joins two followpin rails over
# their whole length, and the two rails are solved as one conductor.
RAIL_VIA_UM = 2.0
# Metal under one via point shared by two wires of a layer, in squares.
JOIN_SQUARES = 0.5
COORDINATE_BITS = 21
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
SUM_LIMIT_PCT = ir_sum.LIMIT_PCT


class GridError(Exception):
    pass


# LEF
def read_lef(paths, nets):
    masters = {}
    for path in paths:
        master = pin = layer = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise GridError(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in nets else None
                if pin:
                    master["pins"].setdefault(pin, [])
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                master["pins"][pin].append((layer, *values))
            elif pin is not None and words[0] == "POLYGON":
                raise GridError(f"{path}:{number}: a {pin} pin has a polygon, which is not read")
    return masters


# DEF
def read_def(path, nets, placement=True):
    design = {"units": None, "die": None, "vias": {}, "components": [],
              "wires": {net: [] for net in nets}, "via_points": {net: [] for net in nets}}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise GridError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = bumps.die_box(words, number)
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if section == "VIAS":
                    read_via(statement, design["vias"], number)
                elif section == "COMPONENTS":
                    if placement:
                        read_component(statement, design["components"], number)
                else:
                    read_special(statement, nets, design, number)
                statement = []
        else:
            raise GridError(f"{path}: no complete SPECIALNETS section")
    if design["units"] is None or design["die"] is None:
        raise GridError(f"{path}: no UNITS or DIEAREA")
    return design


def read_via(statement, vias, number):
    name = statement[1]
    via = {"layers": None, "cuts": 0, "span": (0, 0), "rects": []}
    index = 2
    values = {}
    while index < len(statement):
        word = statement[index]
        if word == "+" and statement[index + 1] == "RECT":
            layer = statement[index + 2]
            x1, y1, x2, y2 = (int(statement[index + k]) for k in (4, 5, 8, 9))
            via["rects"].append((layer, x1, y1, x2, y2))
            index += 11
        elif word == "+":
            key = statement[index + 1]
            end = index + 2
            while end < len(statement) and statement[end] != "+":
                end += 1
            values[key] = statement[index + 2:end]
            index = end
        else:
            index += 1
    if "LAYERS" in values:
        bottom, cut, top = values["LAYERS"]
        rows, columns = (int(word) for word in values.get("ROWCOL", ["1", "1"]))
        cut_x, cut_y = (int(word) for word in values["CUTSIZE"])
        space_x, space_y = (int(word) for word in values["CUTSPACING"])
        via["layers"] = (bottom, cut, top)
        via["cuts"] = rows * columns
        via["span"] = (columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y)
    elif via["rects"]:
        layers = {layer for layer, *_ in via["rects"]}
        cuts = sorted(layer for layer in layers if layer in CUT_OHMS)
        if len(cuts) != 1:
            raise GridError(f"near line {number}: via {name} has no single cut layer")
        position = LAYER_INDEX[cuts[0]]
        via["layers"] = (STACK[position - 1], cuts[0], STACK[position + 1])
        cut_rects = [rect for rect in via["rects"] if rect[0] == cuts[0]]
        via["cuts"] = len(cut_rects)
        via["span"] = (max(r[3] for r in cut_rects) - min(r[1] for r in cut_rects),
                       max(r[4] for r in cut_rects) - min(r[2] for r in cut_rects))
    else:
        raise GridError(f"near line {number}: via {name} is neither generated nor drawn")
    if via["layers"][1] not in CUT_OHMS:
        raise GridError(f"near line {number}: via {name} has no resistance for {via['layers'][1]}")
    vias[name] = via


def read_component(statement, components, number):
    name, master = statement[1].replace("\\", ""), statement[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            index = statement.index(status)
            x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
            components.append((name, master, x, y, orient))
            return
    raise GridError(f"near line {number}: {name} is not placed")


def read_special(statement, nets, design, number):
    if len(statement) < 2 or statement[0] != "-" or statement[1] not in nets:
        return
    net = statement[1]
    wires, points = design["wires"][net], design["via_points"][net]
    index = 2
    while index < len(statement):
        word = statement[index]
        if word in ("RECT", "POLYGON"):
            raise GridError(f"near line {number}: {net} has a {word}, which is not read")
        if word not in WIRING:
            index += 1
            continue
        index += 2 if word == "SHIELD" else 1
        layer, width = statement[index], int(statement[index + 1])
        index += 2
        shape = None
        path = []
        while index < len(statement) and statement[index] not in WIRING:
            word = statement[index]
            if word == "+" and statement[index + 1] == "SHAPE":
                shape = statement[index + 2]
                index += 3
            elif word == "+" and statement[index + 1] in ("STYLE", "MASK"):
                index += 3
            elif word == "+":
                break
            elif word == "(":
                x = path[-1][0] if statement[index + 1] == "*" else int(statement[index + 1])
                y = path[-1][1] if statement[index + 2] == "*" else int(statement[index + 2])
                path.append((x, y))
                index += statement.index(")", index) - index + 1
            else:
                if not path:
                    raise GridError(f"near line {number}: {net} has via {word} before any point")
                points.append((word, *path[-1]))
                index += 1
        if shape == "DRCFILL":
            continue
        for start, end in zip(path, path[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise GridError(f"near line {number}: {net} has a diagonal wire on {layer}")
            if start != end:
                wires.append((layer, width, shape, start, end))


# PLACEMENT
def place_rect(rect, origin, size, orient):
    x, y = origin
    width, height = size
    left, bottom, right, top = rect
    if orient == "N":
        box = (left, bottom, right, top)
    elif orient == "FS":
        box = (left, height - top, right, height - bottom)
    elif orient == "FN":
        box = (width - right, bottom, width - left, top)
    elif orient == "S":
        box = (width - right, height - top, width - left, height - bottom)
    else:
        raise GridError(f"orientation {orient} of a block is not read")
    return box[0] + x, box[1] + y, box[2] + x, box[3] + y


def place_point(point, origin, size, orient):
    box = place_rect((point[0], point[1], point[0], point[1]), origin, size, orient)
    return box[0], box[1]


# GRID
class Grid:
    def __init__(self, units):
        self.units = units
        self.layer, self.width, self.horizontal = [], [], []
        self.across, self.low, self.high, self.conductance = [], [], [], []
        self.station_wire, self.station_pos = [], []
        self.links = []          # (key, key, siemens)
        self.loads = []          # (key, amperes, owner)
        self.sources = []        # keys
        self.index = {}

    def add_wire(self, layer, width, start, end, siemens_per_unit=None):
        if layer not in SHEET:
            raise GridError(f"no resistance for layer {layer}")
        horizontal = start[1] == end[1]
        across = start[1] if horizontal else start[0]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        wire = len(self.layer)
        self.layer.append(layer)
        self.width.append(width)
        self.horizontal.append(horizontal)
        self.across.append(across)
        self.low.append(low)
        self.high.append(high)
        self.conductance.append(siemens_per_unit if siemens_per_unit else width / SHEET[layer])
        self.station_wire += [wire, wire]
        self.station_pos += [low, high]
        self.index.setdefault((layer, horizontal, across), []).append(wire)
        return wire

    def build_lookup(self):
        self.acrosses = {}
        for (layer, horizontal, across) in self.index:
            self.acrosses.setdefault((layer, horizontal), []).append(across)
        for key in self.acrosses:
            self.acrosses[key] = np.array(sorted(self.acrosses[key]))
        self.reach = {}
        for wire, layer in enumerate(self.layer):
            self.reach[layer] = max(self.reach.get(layer, 0), self.width[wire] // 2)

    def find(self, layer, x, y):
        hits = []
        reach = self.reach.get(layer)
        if reach is None:
            return hits
        for horizontal in (True, False):
            values = self.acrosses.get((layer, horizontal))
            if values is None:
                continue
            across, along = (y, x) if horizontal else (x, y)
            first = np.searchsorted(values, across - reach, side="left")
            last = np.searchsorted(values, across + reach, side="right")
            for centre in values[first:last]:
                for wire in self.index[(layer, horizontal, int(centre))]:
                    half = self.width[wire] // 2
                    if abs(across - centre) <= half and self.low[wire] - half <= along <= self.high[wire] + half:
                        hits.append(wire)
        return hits

    def key(self, layer, x, y):
        if not (0 <= x < 1 << COORDINATE_BITS and 0 <= y < 1 << COORDINATE_BITS):
            raise GridError(f"point ({x}, {y}) lies outside the solver's range")
        return (LAYER_INDEX[layer] << 2 * COORDINATE_BITS) | (x << COORDINATE_BITS) | y

    def station(self, wire, x, y):
        pos = min(max(x if self.horizontal[wire] else y, self.low[wire]), self.high[wire])
        self.station_wire.append(wire)
        self.station_pos.append(pos)
        if self.horizontal[wire]:
            return self.key(self.layer[wire], pos, self.across[wire])
        return self.key(self.layer[wire], self.across[wire], pos)

    def land(self, layer, x, y, pad=True):
        # A via point off every wire of the layer is the pad of a stacked via.
        wires = self.find(layer, x, y)
        if not wires:
            if not pad:
                return None
            return self.key(layer, x, y)
        keys = [self.station(wire, x, y) for wire in wires]
        for other, wire in zip(keys[1:], wires[1:]):
            self.links.append((keys[0], other, 1 / (SHEET[layer] * JOIN_SQUARES)))
        return keys[0]

    def add_via(self, via, x, y):
        bottom, cut, top = via["layers"]
        siemens = via["cuts"] / CUT_OHMS[cut]
        self.links.append((self.land(bottom, x, y), self.land(top, x, y), siemens))

    def network(self):
        wire = np.array(self.station_wire, dtype=np.int64)
        pos = np.array(self.station_pos, dtype=np.int64)
        order = np.lexsort((pos, wire))
        wire, pos = wire[order], pos[order]
        keep = np.ones(len(wire), dtype=bool)
        keep[1:] = (wire[1:] != wire[:-1]) | (pos[1:] != pos[:-1])
        wire, pos = wire[keep], pos[keep]
        layers = np.array([LAYER_INDEX[layer] for layer in self.layer], dtype=np.int64)
        horizontal = np.array(self.horizontal)
        across = np.array(self.across, dtype=np.int64)
        x = np.where(horizontal[wire], pos, across[wire])
        y = np.where(horizontal[wire], across[wire], pos)
        station_keys = (layers[wire] << 2 * COORDINATE_BITS) | (x << COORDINATE_BITS) | y

        link_a = np.array([a for a, _, _ in self.links], dtype=np.int64)
        link_b = np.array([b for _, b, _ in self.links], dtype=np.int64)
        link_g = np.array([g for _, _, g in self.links], dtype=float)
        load_keys = np.array([key for key, _, _ in self.loads], dtype=np.int64)
        source_keys = np.array(self.sources, dtype=np.int64)
        keys, inverse = np.unique(np.concatenate([station_keys, link_a, link_b, load_keys, source_keys]),
                                  return_inverse=True)
        parts = np.cumsum([0, len(station_keys), len(link_a), len(link_b), len(load_keys), len(source_keys)])
        station_node, a_node, b_node, load_node, source_node = (
            inverse[parts[k]:parts[k + 1]] for k in range(5))

        same = wire[1:] == wire[:-1]
        siemens_per_unit = np.array(self.conductance)[wire[1:][same]]
        length = (pos[1:] - pos[:-1])[same]
        edge_a = np.concatenate([station_node[:-1][same], a_node])
        edge_b = np.concatenate([station_node[1:][same], b_node])
        edge_g = np.concatenate([siemens_per_unit / length, link_g])
        loop = edge_a != edge_b
        return keys, edge_a[loop], edge_b[loop], edge_g[loop], load_node, source_node


def merge_rails(wires, via_points, vias, units):
    """Join each M1 followpin to the M2 followpin above it, where a long V1 array ties them.

    Returns the wires without those M1 rails, with the M2 rails' conductance per
    unit length, and the via points without the long arrays."""
    rail_vias = {}
    others = []
    for name, x, y in via_points:
        via = vias.get(name)
        if via is None:
            raise GridError(f"via {name} is not defined in the DEF")
        if via["layers"][1] == "V1" and max(via["span"]) > RAIL_VIA_UM * units:
            half = via["span"][0] // 2
            rail_vias.setdefault(y, []).append((x - half, x + half))
        else:
            others.append((name, x, y))
    m1 = {}
    kept = []
    for wire in wires:
        layer, width, shape, start, end = wire
        if layer == "M1":
            if start[1] != end[1]:
                raise GridError(f"M1 wire {start} {end} is not a rail")
            m1[(start[1], min(start[0], end[0]), max(start[0], end[0]), width)] = wire
        else:
            kept.append(wire)
    merged = []
    for layer, width, shape, start, end in kept:
        siemens = None
        if layer == "M2" and shape == "FOLLOWPIN":
            low, high = sorted((start[0], end[0]))
            partner = m1.pop((start[1], low, high, width), None)
            spans = rail_vias.get(start[1], [])
            covered = any(left <= low + units and right >= high - units for left, right in spans)
            if partner is None or not covered:
                raise GridError(f"the M2 rail at y = {start[1] / units:.3f} um, x = {low / units:.3f} "
                                f"to {high / units:.3f} um has no M1 rail tied under it")
            siemens = width / SHEET["M1"] + width / SHEET["M2"]
        merged.append((layer, width, siemens, start, end))
    if m1:
        (y, low, high, _), = list(m1)[:1]
        raise GridError(f"{len(m1)} M1 rails have no M2 rail tied above them, "
                        f"first at y = {y / units:.3f} um")
    return merged, others


def build_grid(design, net, masters, loads, sources, block_points):
    units = design["units"]
    grid = Grid(units)
    wires, via_points = merge_rails(design["wires"][net], design["via_points"][net], design["vias"], units)
    for layer, width, siemens, start, end in wires:
        grid.add_wire(layer, width, start, end, siemens)

    # BLOCK PINS
    blocks = {}
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None:
            raise GridError(f"{name}: no LEF for {master_name}")
        if master["class"] != "BLOCK":
            continue
        rects = master["pins"].get(net)
        if not rects:
            raise GridError(f"{name}: {master_name} has no {net} pin")
        size = master["size"]
        pin_wires = []
        for layer, *rect in rects:
            left, bottom, right, top = (round(value * units) for value in place_rect(rect, (x / units, y / units),
                                                                                   size, orient))
            if right - left >= top - bottom:
                middle = (bottom + top) // 2
                wire = grid.add_wire(layer, top - bottom, (left, middle), (right, middle))
            else:
                middle = (left + right) // 2
                wire = grid.add_wire(layer, right - left, (middle, bottom), (middle, top))
            pin_wires.append(wire)
        blocks[name] = (master_name, (x / units, y / units), size, orient, pin_wires)
    grid.build_lookup()

    for name, x, y in via_points:
        grid.add_via(design["vias"][name], x, y)

    # SOURCES
    for x, y in sources:
        key = grid.land("M9", round(x * units), round(y * units), pad=False)
        if key is None:
            raise GridError(f"{net}: the feed point ({x:.3f}, {y:.3f}) is on no M9 wire of the net")
        grid.sources.append(key)

    # LOADS
    unplaced = []
    for name, master_name, x, y, orient in design["components"]:
        amperes = loads.get(name, 0.0)
        if amperes <= 0:
            continue
        if name in blocks:
            add_block_load(grid, name, blocks[name], amperes, block_points.get(blocks[name][0]), units)
            continue
        width, height = (round(value * units) for value in masters[master_name]["size"])
        centre = x + width // 2
        rails = [(wire, rail_y) for rail_y in (y, y + height)
                 for wire in grid.find("M2", centre, rail_y) if grid.horizontal[wire]]
        if not rails:
            unplaced.append(name)
            continue
        for wire, rail_y in rails:
            grid.loads.append((grid.station(wire, centre, rail_y), amperes / len(rails), name))
    if unplaced:
        raise GridError(f"{net}: {len(unplaced)} cells sit on no rail of the net, first {unplaced[0]}")
    return grid, blocks


def add_block_load(grid, name, block, amperes, points, units):
    master_name, origin, size, orient, pin_wires = block
    if points:
        total = sum(share for _, _, share in points)
        for x, y, share in points:
            px, py = (round(value * units) for value in place_point((x, y), origin, size, orient))
            wires = [wire for wire in grid.find(grid.layer[pin_wires[0]], px, py) if wire in pin_wires]
            if not wires:
                raise GridError(f"{name}: its own run's current at ({x:.3f}, {y:.3f}) is on none of its pins")
            grid.loads.append((grid.station(wires[0], px, py), amperes * share / total, name))
        return
    length = sum(grid.high[wire] - grid.low[wire] for wire in pin_wires)
    for wire in pin_wires:
        share = amperes * (grid.high[wire] - grid.low[wire]) / length
        # Without its own run's currents, a block draws evenly along its pins.
        count = max(2, (grid.high[wire] - grid.low[wire]) // units + 1)
        for step in range(count):
            pos = grid.low[wire] + (grid.high[wire] - grid.low[wire]) * step // (count - 1)
            x, y = (pos, grid.across[wire]) if grid.horizontal[wire] else (grid.across[wire], pos)
            grid.loads.append((grid.station(wire, x, y), share / count, name))


# SOLVER
def components(count, edge_a, edge_b):
    labels = np.arange(count)
    while True:
        root_a, root_b = labels[edge_a], labels[edge_b]
        apart = root_a != root_b
        if not apart.any():
            return labels
        np.minimum.at(labels, np.maximum(root_a[apart], root_b[apart]), np.minimum(root_a[apart], root_b[apart]))
        while True:
            jumped = labels[labels]
            if np.array_equal(jumped, labels):
                break
            labels = jumped


def solve(count, edge_a, edge_b, edge_g, current, fixed, tolerance=1e-11, limit=200000):
    """Drop at each node from the loads' CURRENT, with the FIXED nodes held at zero.

    Conjugate gradients with a diagonal preconditioner, on the nodes joined to
    a fixed node. Returns the drops (NaN where no path to a fixed node), the
    iterations, and the current delivered by the fixed nodes."""
    labels = components(count, edge_a, edge_b)
    fed = np.isin(labels, np.unique(labels[fixed]))
    stranded = (~fed) & (current > 0)
    if stranded.any():
        raise GridError(f"{int(stranded.sum())} loaded nodes have no path to a feed point")
    free = fed.copy()
    free[fixed] = False
    number = np.full(count, -1)
    number[free] = np.arange(int(free.sum()))
    size = int(free.sum())

    diagonal = np.bincount(number[edge_a[free[edge_a]]], edge_g[free[edge_a]], size) + \
        np.bincount(number[edge_b[free[edge_b]]], edge_g[free[edge_b]], size)
    both = free[edge_a] & free[edge_b]
    a, b, g = number[edge_a[both]], number[edge_b[both]], edge_g[both]

    def apply(vector):
        return diagonal * vector - np.bincount(a, g * vector[b], size) - np.bincount(b, g * vector[a], size)

    rhs = current[free]
    drop = np.zeros(size)
    residual = rhs.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    goal = tolerance * np.linalg.norm(rhs)
    iterations = 0
    while np.linalg.norm(residual) > goal:
        if iterations >= limit:
            raise GridError(f"the solve did not converge in {limit} iterations")
        applied = apply(direction)
        step = product / (direction @ applied)
        drop += step * direction
        residual -= step * applied
        scaled = residual / diagonal
        next_product = residual @ scaled
        direction = scaled + (next_product / product) * direction
        product = next_product
        iterations += 1

    result = np.full(count, np.nan)
    result[fixed] = 0.0
    result[free] = drop
    feeding = fixed[edge_a] ^ fixed[edge_b]
    inner = np.where(fixed[edge_a], edge_b, edge_a)[feeding]
    fed_current = float(np.sum(edge_g[feeding] * result[inner]))
    return result, iterations, fed_current


# INPUTS
def read_power(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise GridError(f"cannot read {path}: {error}")
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        raise GridError(f"{path}: no instance and total_w columns in the header")
    name_column, total_column = rows[0].index("instance"), rows[0].index("total_w")
    watts = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            watts[row[name_column].replace("\\", "")] = float(row[total_column])
        except (IndexError, ValueError):
            raise GridError(f"{path}:{number}: unparsed row")
    return watts


def read_block_points(folder, net):
    """(x, y, amperes) where a block's own run fed each M6 pin point, from its current file."""
    path = Path(folder) / f"{net}.current.csv"
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            for row in reader:
                if len(row) != 7:
                    raise GridError(f"{path}: unparsed row {row}")
                if {row[0], row[3]} == {"M5", "M6"}:
                    x, y = (row[1], row[2]) if row[0] == "M6" else (row[4], row[5])
                    points.append((float(x), float(y), abs(float(row[6]))))
    except (OSError, StopIteration, ValueError) as error:
        raise GridError(f"cannot read {path}: {error}")
    if header[:1] != ["Node0 Layer"] or not points:
        raise GridError(f"{path}: no M5 to M6 currents")
    return points


def run_figures(path):
    run = ir_sum.read_run(path, "slice")
    power = ir_sum.figure(run, "power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise GridError(f"{path}: no power_mw figure")
    return run, float(power)


# REPORT
def rail_report(net, grid, blocks, design, masters, drop, keys, load_node, supply, limit_pct):
    volts = drop[load_node]
    owners = [owner for _, _, owner in grid.loads]
    positions = keys[load_node]
    x = ((positions >> COORDINATE_BITS) & ((1 << COORDINATE_BITS) - 1)) / grid.units
    y = (positions & ((1 << COORDINATE_BITS) - 1)) / grid.units
    worst = {}
    for index, owner in enumerate(owners):
        if owner not in worst or volts[index] > volts[worst[owner]]:
            worst[owner] = index
    masters_of = {name: master for name, master, *_ in design["components"]}
    limit_v = supply * limit_pct / 100

    def entry(owner):
        index = worst[owner]
        return {"instance": owner, "master": masters_of[owner], "mv": round(1000 * volts[index], 3),
                "pct": round(100 * volts[index] / supply, 4), "x": round(x[index], 3), "y": round(y[index], 3)}

    cells = [owner for owner in worst if owner not in blocks]
    kinds = {}
    for owner in worst:
        if owner in blocks:
            kinds.setdefault(blocks[owner][0], []).append(owner)
    overall = max(worst, key=lambda owner: volts[worst[owner]])
    report = {"net": net, "worst": entry(overall),
              "cells": len(cells), "cells_over": int(sum(volts[worst[owner]] > limit_v for owner in cells)),
              "cell_worst": entry(max(cells, key=lambda owner: volts[worst[owner]])) if cells else None,
              "cell_mean_mv": round(1000 * float(np.mean([volts[worst[owner]] for owner in cells])), 3) if cells else None,
              "blocks": {master: sorted((entry(owner) for owner in owners_of), key=lambda item: -item["mv"])
                         for master, owners_of in kinds.items()}}
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description="Static IR drop of the routed top with each block's current "
                                                 "spread over its supply pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--grid", help="DEF whose supply wires stand in for the layout's, such as a grid trial")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, the blocks' abstracts")
    parser.add_argument("--power", required=True, help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--limits", required=True, help="the top's limits file, for ir_drop_pct and macro_mw")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "REPORT", "IR"),
                        help="a hardened block: its sign-off report.json and ir folder")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the typical corner")
    parser.add_argument("--sum-limit", type=float, default=SUM_LIMIT_PCT)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("--out", help="folder for report.json and drops.tsv")
    args = parser.parse_args(argv)

    problems = []
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        masters = read_lef(args.lef, set(args.nets))
        watts = read_power(args.power)
        design = read_def(args.def_file, args.nets)
        if args.grid:
            trial = read_def(args.grid, args.nets, placement=False)
            if (trial["units"], trial["die"]) != (design["units"], design["die"]):
                raise GridError(f"{args.grid} has another die or unit than {args.def_file}")
            for part in ("vias", "wires", "via_points"):
                design[part] = trial[part]
        blocks = {}
        for master, report, folder in args.block:
            run, power_mw = run_figures(report)
            drops, missing = ir_sum.read_drops(run, report, "slice", args.nets)
            if missing:
                raise GridError("; ".join(missing))
            blocks[master] = {"mw": power_mw, "drops": drops,
                              "points": {net: read_block_points(folder, net) for net in args.nets}}
    except (GridError, ir_sum.SumError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("ir top: FAIL")
        return 1

    # CURRENTS
    placed = {name: master for name, master, *_ in design["components"]}
    unknown = [name for name in watts if name not in placed]
    unpowered = [name for name, master in placed.items()
                 if name not in watts and masters.get(master, {}).get("class") not in PHYSICAL_CLASSES]
    if unknown:
        problems.append(f"{len(unknown)} instances of the power run are not in the layout, first {unknown[0]}")
    if unpowered:
        problems.append(f"{len(unpowered)} instances of the layout have no power, first {unpowered[0]}")
    watts_of = {}
    for name, master in placed.items():
        if master in blocks:
            watts_of[name] = blocks[master]["mw"] / 1000
        else:
            watts_of[name] = watts.get(name, 0.0) + float(macro_mw.get(master, 0.0)) / 1000
    unread = sorted({master for master in placed.values() if masters.get(master, {}).get("class") == "BLOCK"
                     and master not in blocks and master not in macro_mw})
    if unread:
        problems.append(f"blocks {', '.join(unread)} have neither a run of their own nor a macro_mw")
    amperes = {name: args.scale * value / args.supply for name, value in watts_of.items()}
    total_w = sum(watts_of.values())
    by_kind = {}
    for name, value in watts_of.items():
        kind = placed[name] if masters[placed[name]]["class"] == "BLOCK" else "cells"
        by_kind[kind] = by_kind.get(kind, 0.0) + value
    print(f"power: {1000 * total_w:.2f} mW at {args.supply:g} V, "
          + ", ".join(f"{kind} {1000 * value:.2f} mW" for kind, value in sorted(by_kind.items()))
          + (f", currents scaled by {args.scale:g}" if args.scale != 1 else ""))

    # SOURCES
    try:
        bump_wires = {net: [(layer, width / design["units"], tuple(v / design["units"] for v in start),
                             tuple(v / design["units"] for v in end))
                            for layer, width, _, start, end in design["wires"][net] if layer in ("M8", "M9")]
                      for net in args.nets}
        die = tuple(value / design["units"] for value in design["die"])
        sites = bumps.place_bumps(die, bump_wires, args.nets[0], args.nets[1], "M9", "M8")
    except bumps.BumpError as error:
        print(f"error: bumps: {error}")
        print("ir top: FAIL")
        return 1

    results = {"def": args.def_file, "grid": args.grid or args.def_file, "supply_v": args.supply, "limit_pct": limit_pct,
               "sum_limit_pct": args.sum_limit, "power_mw": round(1000 * total_w, 3), "scale": args.scale,
               "rails": {}}
    rows = []
    for net in args.nets:
        points = [point for _, _, site_points in sites[net] for point in site_points]
        try:
            block_points = {master: block["points"][net] for master, block in blocks.items()}
            grid, placed_blocks = build_grid(design, net, masters, amperes, points, block_points)
            keys, edge_a, edge_b, edge_g, load_node, source_node = grid.network()
            count = len(keys)
            current = np.bincount(load_node, [load for _, load, _ in grid.loads], count)
            fixed = np.zeros(count, dtype=bool)
            fixed[source_node] = True
            drop, iterations, fed = solve(count, edge_a, edge_b, edge_g, current, fixed)
        except GridError as error:
            problems.append(f"{net}: {error}")
            continue
        drawn = float(current.sum())
        if abs(fed - drawn) > 1e-4 * drawn:
            problems.append(f"{net}: the feed points deliver {1000 * fed:.3f} mA for {1000 * drawn:.3f} mA drawn")
        report = rail_report(net, grid, placed_blocks, design, masters, drop, keys, load_node, args.supply, limit_pct)
        report.update({"bumps": len(sites[net]), "feed_points": len(points), "nodes": count,
                       "resistors": len(edge_g), "iterations": iterations, "amperes": round(drawn, 9)})
        worst = report["worst"]
        print(f"{net}: {len(sites[net])} bumps, {len(points)} feed points, {count} nodes, {len(edge_g)} resistors, "
              f"{iterations} iterations, {1000 * drawn:.2f} mA")
        print(f"{net}: worst {worst['mv']:.2f} mV ({worst['pct']:.3f}%) at {worst['instance']} "
              f"({worst['x']:.3f}, {worst['y']:.3f})")
        if report["cell_worst"]:
            cell = report["cell_worst"]
            print(f"{net}: cells worst {cell['mv']:.2f} mV at {cell['instance']} ({cell['x']:.3f}, {cell['y']:.3f}), "
                  f"mean {report['cell_mean_mv']:.2f} mV, {report['cells_over']} of {report['cells']} "
                  f"over {limit_pct:g}%")
        for master, entries in report["blocks"].items():
            low = min(item["mv"] for item in entries)
            print(f"{net}: {master} {low:.2f} to {entries[0]['mv']:.2f} mV, worst {entries[0]['instance']} "
                  f"({entries[0]['x']:.3f}, {entries[0]['y']:.3f})")
        verdict = "pass" if worst["pct"] <= limit_pct else "FAIL"
        if verdict != "pass":
            problems.append(f"{net}: the top drops {worst['pct']:.3f}%, over {limit_pct:g}%")
        for master, block in blocks.items():
            block_pct, block_mv = block["drops"][net][:2]
            total = worst["pct"] + block_pct
            report.setdefault("sums", {})[master] = {"block_pct": block_pct, "block_mv": block_mv,
                                                     "sum_pct": round(total, 4)}
            print(f"{net}: top {worst['pct']:.3f}% and {master} {block_pct:.3f}% ({block_mv:.2f} mV) "
                  f"add to {total:.3f}% of {args.sum_limit:g}%  {'pass' if total <= args.sum_limit else 'FAIL'}")
            if total > args.sum_limit:
                problems.append(f"{net}: top and {master} add to {total:.3f}%, over {args.sum_limit:g}%")
        print(f"{net}: top {worst['pct']:.3f}% of {limit_pct:g}%  {verdict}")
        results["rails"][net] = report
        positions = keys[load_node]
        for index, (_, _, owner) in enumerate(grid.loads):
            rows.append((net, owner, placed[owner], 1000 * drop[load_node[index]],
                         ((positions[index] >> COORDINATE_BITS) & ((1 << COORDINATE_BITS) - 1)) / grid.units,
                         (positions[index] & ((1 << COORDINATE_BITS) - 1)) / grid.units))

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        results["problems"] = problems
        (out / "report.json").write_text(json.dumps(results, indent=1) + "\n")
        worst_rows = {}
        for net, owner, master, mv, x, y in rows:
            if mv > worst_rows.get((net, owner), (None, -1.0))[1]:
                worst_rows[(net, owner)] = (master, mv, x, y)
        with open(out / "drops.tsv", "w") as handle:
            handle.write("net\tinstance\tmaster\tdrop_mv\tx_um\ty_um\n")
            for (net, owner), (master, mv, x, y) in sorted(worst_rows.items(), key=lambda item: -item[1][1]):
                handle.write(f"{net}\t{owner}\t{master}\t{mv:.4f}\t{x:.3f}\t{y:.3f}\n")

    for problem in problems:
        print(f"error: {problem}")
    print(f"ir top: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
