#!/usr/bin/env python3
import argparse
import math
import sys

PITCH = 50.0          # um, between bumps of one rail
RAIL_OFFSET = 25.0    # um, ground bumps against power bumps, in x and y
PAD = 16.0            # um, side of a bump's pad
POINT_STEP = 2.0      # um, between feed points along a strap
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


class BumpError(Exception):
    pass


# DEF READING
def read_def(path, nets, layers):
    """Return the DEF's die box in um and the straight wires of NETS on LAYERS."""
    units = None
    die = None
    wires = {net: [] for net in nets}
    in_special = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_special:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = die_box(words, number)
                elif words[0] == "SPECIALNETS":
                    in_special = True
                continue
            if words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            for word in words:
                if word == ";":
                    net_wires(statement, nets, layers, wires, number)
                    statement = []
                else:
                    statement.append(word)
        else:
            raise BumpError(f"{path}: no complete SPECIALNETS section")
    if units is None:
        raise BumpError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise BumpError(f"{path}: no DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for net in nets:
        wires[net] = [(layer, width * scale, (x1 * scale, y1 * scale), (x2 * scale, y2 * scale))
                      for layer, width, (x1, y1), (x2, y2) in wires[net]]
    return die, wires


def die_box(words, number):
    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
    if len(numbers) < 4 or len(numbers) % 2:
        raise BumpError(f"line {number}: unparsed DIEAREA: {' '.join(words)}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def net_wires(statement, nets, layers, wires, number):
    if len(statement) < 2 or statement[0] != "-" or statement[1] not in nets:
        return
    net = statement[1]
    index = 2
    while index < len(statement):
        word = statement[index]
        if word in ("RECT", "POLYGON") and index + 1 < len(statement) and statement[index + 1] in layers:
            raise BumpError(f"near line {number}: {net} has a {word} on {statement[index + 1]}, "
                            "which this script does not read")
        if word not in WIRING_KEYWORDS:
            index += 1
            continue
        index += 1
        if word == "SHIELD":
            index += 1
        layer = statement[index]
        width = int(statement[index + 1])
        index += 2
        points = []
        while index < len(statement) and statement[index] not in WIRING_KEYWORDS:
            if statement[index] == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif statement[index] == "+":
                break
            elif statement[index] == "(":
                close = statement.index(")", index)
                coordinates = statement[index + 1:close]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        if layer in layers:
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    raise BumpError(f"near line {number}: {net} has a diagonal wire on {layer}")
                wires[net].append((layer, width, start, end))


# BUMP ARRAY
def lattice(low, high, phase):
    """Centres phase + k * PITCH whose pads lie inside [low, high]."""
    first = math.ceil((low + PAD / 2 - phase) / PITCH - 1e-9)
    last = math.floor((high - PAD / 2 - phase) / PITCH + 1e-9)
    return [round(phase + k * PITCH, 3) for k in range(first, last + 1)]


def strap_phase(wires, layer, vertical):
    """Phase of the lowest strap of one direction on LAYER, taken modulo the pitch."""
    positions = [start[0] if vertical else start[1]
                 for wire_layer, _, start, end in wires
                 if wire_layer == layer and (start[0] == end[0]) == vertical and start != end]
    if not positions:
        direction = "upright" if vertical else "flat"
        raise BumpError(f"no {direction} strap on {layer} to set the bump array by")
    return min(positions) % PITCH


def feed_points(wires, layer, x, y):
    """Points along each strap of LAYER whose centre line passes under the pad at (x, y)."""
    left, right, bottom, top = x - PAD / 2, x + PAD / 2, y - PAD / 2, y + PAD / 2
    points = []
    for wire_layer, _, start, end in wires:
        if wire_layer != layer:
            continue
        vertical = start[0] == end[0]
        if vertical and left <= start[0] <= right:
            across, low, high = start[0], max(bottom, min(start[1], end[1])), min(top, max(start[1], end[1]))
        elif not vertical and bottom <= start[1] <= top:
            across, low, high = start[1], max(left, min(start[0], end[0])), min(right, max(start[0], end[0]))
        else:
            continue
        if high < low:
            continue
        count = max(1, round((high - low) / POINT_STEP)) + 1
        for step in range(count):
            along = round(low + (high - low) * step / (count - 1), 3)
            across = round(across, 3)
            points.append((across, along) if vertical else (along, across))
    return sorted(set(points))


def place_bumps(die, wires, power, ground, layer, cross_layer):
    """Return {net: [(bump x, bump y, [points])]} for the power and ground rails."""
    phase_x = strap_phase(wires[power], layer, vertical=True)
    phase_y = strap_phase(wires[power], cross_layer, vertical=False)
    phases = {power: (phase_x, phase_y),
              ground: ((phase_x + RAIL_OFFSET) % PITCH, (phase_y + RAIL_OFFSET) % PITCH)}
    bumps = {}
    missing = []
    for net, (net_x, net_y) in phases.items():
        bumps[net] = []
        for y in lattice(die[1], die[3], net_y):
            for x in lattice(die[0], die[2], net_x):
                points = feed_points(wires[net], layer, x, y)
                if not points:
                    missing.append(f"{net} bump at ({x:.3f}, {y:.3f})")
                bumps[net].append((x, y, points))
        if not bumps[net]:
            raise BumpError(f"no {net} bump fits inside the die")
    if missing:
        raise BumpError(f"{len(missing)} bumps have no {layer} strap of their net under the pad: "
                        + "; ".join(missing))
    return bumps


# TOML
def toml_lines(bumps, layer):
    lines = []
    for net, sites in bumps.items():
        lines.append(f"sources.{net} = [")
        for _, _, points in sites:
            lines.append("  " + " ".join(f'["{layer}", {px:.3f}, {py:.3f}],' for px, py in points))
        lines.append("]")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Feed points of the bump array for [power] sources.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layer", default="M9", help="layer of the straps under the pads")
    parser.add_argument("--cross-layer", default="M8", help="layer of the power straps that cross it")
    args = parser.parse_args(argv)

    try:
        die, wires = read_def(args.def_file, [args.power, args.ground], {args.layer, args.cross_layer})
        bumps = place_bumps(die, wires, args.power, args.ground, args.layer, args.cross_layer)
    except (BumpError, OSError, ValueError, IndexError) as error:
        print(f"bumps: {error}", file=sys.stderr)
        return 1

    print("\n".join(toml_lines(bumps, args.layer)))
    for net, sites in bumps.items():
        columns = len({x for x, _, _ in sites})
        rows = len({y for _, y, _ in sites})
        points = sum(len(site[2]) for site in sites)
        print(f"bumps: {net} {len(sites)} bumps ({columns} x {rows}), {points} feed points",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
