#!/usr/bin/env python3
import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path

SCRIPT = "scripts/spare_table.py"
GRID = "grid"
SHOWN_PARSE_ERRORS = 20

# SPARE KINDS
KINDS = ["nand2", "nor2", "aoi21", "oai21", "inv_weak", "inv_strong", "buf_weak", "buf_strong",
         "xor2", "mux", "scan_flop", "tie_high", "tie_low"]
MASTER = re.compile(r"^(?P<family>[A-Z][A-Z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?f?)_ASAP7_75t_(?:R|L|SL)$")
FAMILY_KINDS = {"NAND2": "nand2", "NOR2": "nor2", "AOI21": "aoi21", "OAI21": "oai21", "XOR2": "xor2",
                "AO22": "mux", "SDFH": "scan_flop", "TIEHI": "tie_high", "TIELO": "tie_low"}
SPARE_NAME = re.compile(r"^spare_(?P<unit>[A-Za-z]+\d*)_(?P<index>\d+)__(?P<cell>\w+)$")
UNIT_NAME = re.compile(r"^[A-Za-z]+\d*$")
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}


class SpareError(Exception):
    pass


def drive_strength(drive):
    if drive.startswith("p"):
        return 0
    return int(re.match(r"\d+", drive).group())


def kind_of(master):
    match = MASTER.match(master)
    if not match:
        return None
    family, drive = match["family"], match["drive"]
    if family in FAMILY_KINDS:
        return FAMILY_KINDS[family]
    if family == "INV":
        if drive == "1":
            return "inv_weak"
        return "inv_strong" if drive_strength(drive) >= 2 else None
    if family == "BUF":
        if drive == "2":
            return "buf_weak"
        return "buf_strong" if drive_strength(drive) >= 3 else None
    return None


# UNIT TABLE
def read_units(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SpareError(f"cannot read the unit table {path}: {error}")
    units, faults = {}, []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(fields) < 3:
            faults.append(f"{where}: expected 'unit clusters regex [regex ...]', got '{line.strip()}'")
            continue
        name, clusters, patterns = fields[0], fields[1], fields[2:]
        if not UNIT_NAME.match(name) or name == GRID:
            faults.append(f"{where}: '{name}' is no unit name (letters, then optional digits, not '{GRID}')")
            continue
        if name in units:
            faults.append(f"{where}: unit {name} is listed twice")
            continue
        if not clusters.isdigit() or int(clusters) < 1:
            faults.append(f"{where}: unit {name} has cluster count '{clusters}', not a positive whole number")
            continue
        compiled = []
        for pattern in patterns:
            try:
                compiled.append((pattern, re.compile(pattern)))
            except re.error as error:
                faults.append(f"{where}: unit {name}: bad regex '{pattern}': {error}")
        units[name] = {"clusters": int(clusters), "patterns": compiled}
    if not units and not faults:
        faults.append(f"{path} lists no unit")
    return units, faults


# DEF COMPONENTS
def parse_component(statement):
    """(name, master, (x, y) in database units or None if unplaced), or None if the statement is malformed."""
    tokens = statement.replace(";", " ; ").split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";" or tokens.count(";") != 1:
        return None
    name, master = tokens[1], tokens[2]
    if name in ("+", ";") or master in ("+", ";"):
        return None
    location, placed, position = None, False, 3
    while tokens[position] != ";":
        if tokens[position] != "+" or tokens[position + 1] == ";":
            return None
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            point = tokens[position:position + 5]
            if placed or len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] in ("+", ";"):
                return None
            try:
                location = (int(point[1]), int(point[2]))
            except ValueError:
                return None
            placed = True
            position += 5
        elif keyword == "UNPLACED":
            if placed:
                return None
            placed = True
        else:
            while tokens[position] not in ("+", ";"):
                position += 1
    return name, master, location


def tokenise(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_pins(tokens, pins):
    """Adds the '( component pin )' groups to pins and tells what the statement does next."""
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            return "done" if position == len(tokens) - 1 else "broken"
        if token == "+":
            return "done" if tokens[-1] == ";" else "rest"
        if token != "(" or ")" not in tokens[position:]:
            return "broken"
        close = tokens.index(")", position)
        inside = tokens[position + 1:close]
        if len(inside) != 2 and not (len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]):
            return "broken"
        if inside[0] in ("(", "+", ";") or inside[1] in ("(", "+", ";"):
            return "broken"
        pins.append((inside[0], inside[1]))
        position = close + 1
    return "pins"


def read_def(path):
    """Database units per micron, design name, the components as (name, master, location) and the nets as
    {name: [(component, pin)]}, with the faults."""
    units, design, declared, declared_nets = None, None, None, None
    components, faults, broken = [], [], []
    nets, broken_nets, doubled_nets = {}, [], []
    section, statement, start = None, [], 0
    net, pins, state, net_start = None, [], None, 0
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        fields = stripped.split()
                        try:
                            units = int(fields[3])
                        except (IndexError, ValueError):
                            faults.append(f"{path}:{number}: cannot read the units: '{stripped}'")
                    elif stripped.startswith("DESIGN "):
                        design = stripped.split()[1]
                    elif stripped.startswith("COMPONENTS "):
                        if declared is not None:
                            faults.append(f"{path}:{number}: a second COMPONENTS section")
                            break
                        fields = stripped.split()
                        declared = int(fields[1]) if len(fields) == 3 and fields[1].isdigit() else -1
                        if declared < 0:
                            faults.append(f"{path}:{number}: cannot read the component count: '{stripped}'")
                        section = "components"
                    elif stripped.startswith("NETS "):
                        if declared_nets is not None:
                            faults.append(f"{path}:{number}: a second NETS section")
                            break
                        fields = stripped.split()
                        declared_nets = int(fields[1]) if len(fields) == 3 and fields[1].isdigit() else -1
                        if declared_nets < 0:
                            faults.append(f"{path}:{number}: cannot read the net count: '{stripped}'")
                        section = "nets"
                    continue

                # COMPONENTS
                if section == "components":
                    if stripped.startswith("END COMPONENTS"):
                        if statement:
                            broken.append((start, " ".join(statement)))
                            statement = []
                        section = None
                        continue
                    if not stripped or stripped.startswith("#"):
                        continue
                    if not statement:
                        start = number
                        if not stripped.startswith("-"):
                            broken.append((number, stripped))
                            continue
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        text = " ".join(statement)
                        statement = []
                        component = parse_component(text)
                        if component is None:
                            broken.append((start, text))
                        else:
                            components.append(component)
                    continue

                # NETS
                if stripped.startswith("END NETS"):
                    if state is not None:
                        broken_nets.append((net_start, net))
                        state = None
                    section = None
                    continue
                if state is None:
                    if not stripped or stripped.startswith("#"):
                        continue
                    tokens = tokenise(stripped)
                    if tokens[0] != "-" or len(tokens) < 2 or tokens[1] in ("(", ")", "+", ";"):
                        broken_nets.append((number, stripped))
                        continue
                    net, pins, net_start = tokens[1], [], number
                    state = read_pins(tokens[2:], pins)
                elif state == "pins":
                    state = read_pins(tokenise(stripped), pins)
                elif stripped.endswith(";"):
                    state = "done" if state == "rest" else "ended broken"
                if state == "broken" and stripped.endswith(";"):
                    state = "ended broken"
                if state == "done":
                    if net in nets:
                        doubled_nets.append(net)
                    nets[net] = pins
                    state = None
                elif state == "ended broken":
                    broken_nets.append((net_start, net))
                    state = None
    except (OSError, UnicodeDecodeError) as error:
        raise SpareError(f"cannot read the DEF {path}: {error}")

    if declared is None:
        raise SpareError(f"{path} has no COMPONENTS section")
    if declared_nets is None:
        raise SpareError(f"{path} has no NETS section, so the use of the spares cannot be read")
    if section == "components":
        faults.append(f"{path}: the COMPONENTS section has no END COMPONENTS")
        if statement:
            broken.append((start, " ".join(statement)))
    if section == "nets":
        faults.append(f"{path}: the NETS section has no END NETS")
        if state is not None:
            broken_nets.append((net_start, net))
    if units is None:
        faults.append(f"{path} has no UNITS DISTANCE MICRONS line, so positions cannot be read")
    elif units <= 0:
        faults.append(f"{path}: {units} database units per micron")
    for number, text in broken[:SHOWN_PARSE_ERRORS]:
        faults.append(f"{path}:{number}: cannot parse component '{text[:160]}'")
    if len(broken) > SHOWN_PARSE_ERRORS:
        faults.append(f"{path}: {len(broken) - SHOWN_PARSE_ERRORS} more components cannot be parsed")
    if declared >= 0 and declared != len(components) + len(broken):
        faults.append(f"{path}: COMPONENTS declares {declared} components, the section holds "
                      f"{len(components) + len(broken)}")
    for number, text in broken_nets[:SHOWN_PARSE_ERRORS]:
        faults.append(f"{path}:{number}: cannot parse net '{text[:160]}'")
    if len(broken_nets) > SHOWN_PARSE_ERRORS:
        faults.append(f"{path}: {len(broken_nets) - SHOWN_PARSE_ERRORS} more nets cannot be parsed")
    for name in doubled_nets[:SHOWN_PARSE_ERRORS]:
        faults.append(f"{path}: net {name} is listed twice")
    held = len(nets) + len(doubled_nets) + len(broken_nets)
    if declared_nets >= 0 and declared_nets != held:
        faults.append(f"{path}: NETS declares {declared_nets} nets, the section holds {held}")
    return units, design, components, nets, faults


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as stream:
                for line in stream:
                    fields = line.split()
                    if len(fields) >= 2 and fields[0] == "MACRO":
                        macro = fields[1]
                    elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                        try:
                            sizes[macro] = float(fields[1]) * float(fields[3].rstrip(";"))
                        except ValueError:
                            raise SpareError(f"{path}: cannot read the size of {macro}: '{line.strip()}'")
                    elif len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                        macro = None
        except (OSError, UnicodeDecodeError) as error:
            raise SpareError(f"cannot read the LEF {path}: {error}")
    return sizes


# SPARE USE
RULES = ["a spare gate is used when its output shares a net with another pin, or an input is on a net other "
         "than its cluster's two tie nets",
         "a spare flop is used when its D is off its cluster's low tie net, or its QN drives a pin other than a "
         "scan input (SI, a block's scan_in, the scan_out port), directly or through repeaters (buffers and "
         "inverters that are no spares)",
         "a tie cell is used when its output is off its own tie net, or that net reaches a pin outside its cluster",
         "the table fails on a gate input or any flop pin on no net, a spare pin that its kind has no rule for, "
         "a pin on two nets, and a tie net that holds its cluster's inputs but not its tie cell",
         "used spares count in the tables of spare cells, but not in the distance table"]
INPUTS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
          "inv_weak": ("A",), "inv_strong": ("A",), "buf_weak": ("A",), "buf_strong": ("A",), "xor2": ("A", "B"),
          "mux": ("A1", "A2", "B1", "B2"), "scan_flop": ("CLK", "D", "SE", "SI"), "tie_high": (), "tie_low": ()}
OUTPUTS = {kind: "Y" for kind in KINDS} | {"scan_flop": "QN", "tie_high": "H", "tie_low": "L"}
TIE_NETS = {"tie_high": "high", "tie_low": "low"}
REPEATER = re.compile(r"^(?:BUF|HB\d|INV)x")
SCAN_INPUT = re.compile(r"^(?:SI|scan_in(?:\[\d+\])?)$")
SCAN_OUTPUT = re.compile(r"^scan_out(?:\[\d+\])?$")


def scan_end(component, pin):
    if component == "PIN":
        return bool(SCAN_OUTPUT.match(pin))
    return bool(SCAN_INPUT.match(pin))


def scan_load(flop, net, nets, pin_nets, repeaters):
    """The first pin past a flop's QN, through repeaters, that ends no scan path, or None."""
    stack, seen = [(net, (flop, "QN"))], set()
    while stack:
        net, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in nets[net]:
            if (component, pin) == driver or scan_end(component, pin):
                continue
            if component in repeaters and pin == "A":
                output = pin_nets.get((component, "Y"))
                if output is not None:
                    stack.append((output, (component, "Y")))
                continue
            return f"{component} {pin}"
    return None


def spare_use(components, nets):
    """The used spares as (name, kind, location, reasons, pins), and the faults that keep a spare unread."""
    spares = {}
    for name, master, location in components:
        match = SPARE_NAME.match(name.replace("\\", ""))
        kind = kind_of(master)
        if match and kind:
            spares[name] = (f"spare_{match['unit']}_{match['index']}__", kind, location)
    repeaters = {name for name, master, _ in components if REPEATER.match(master) and name not in spares}

    # PINS OF SPARES AND REPEATERS
    pin_nets, faults = {}, []
    for net, pins in nets.items():
        for component, pin in pins:
            if component not in spares and component not in repeaters:
                continue
            if (component, pin) in pin_nets and pin_nets[(component, pin)] != net:
                faults.append(f"pin {pin} of {component} is on nets {pin_nets[(component, pin)]} and {net}")
            pin_nets[(component, pin)] = net
            if component in spares:
                kind = spares[component][1]
                if pin not in INPUTS[kind] + (OUTPUTS[kind],):
                    faults.append(f"spare {component} has pin {pin} on net {net}, which the rules of kind "
                                  f"{kind} do not read")

    def holds_tie(cluster, net):
        kind = "tie_high" if net.endswith("__high") else "tie_low"
        return any(component in spares and spares[component][:2] == (cluster, kind) and pin == OUTPUTS[kind]
                   for component, pin in nets[net])

    # USE OF EACH SPARE
    used, bad_ties = [], set()
    for name, (cluster, kind, location) in spares.items():
        inputs, output = INPUTS[kind], OUTPUTS[kind]
        pins = {pin: pin_nets.get((name, pin)) for pin in inputs + (output,)}
        ties = (cluster + "high", cluster + "low")
        reasons = []
        if kind in TIE_NETS:
            net = pins[output]
            outside = [component for component, _ in nets.get(net, []) if not component.startswith(cluster)]
            if net is not None and net != cluster + TIE_NETS[kind]:
                reasons.append("output off its tie net")
            elif outside:
                reasons.append(f"tie net reaches {outside[0]}")
        elif kind == "scan_flop":
            open_pins = [pin for pin in inputs + (output,) if pins[pin] is None]
            if open_pins:
                faults.append(f"spare flop {name} has {', '.join(open_pins)} on no net")
                continue
            if pins["D"] != cluster + "low":
                reasons.append("D off the low tie")
            load = scan_load(name, pins[output], nets, pin_nets, repeaters)
            if load:
                reasons.append(f"QN drives {load}")
        else:
            open_pins = [pin for pin in inputs if pins[pin] is None]
            if open_pins:
                faults.append(f"spare gate {name} has input {', '.join(open_pins)} on no net")
                continue
            if pins[output] is not None and len(nets[pins[output]]) > 1:
                reasons.append("output loaded")
            if any(pins[pin] not in ties for pin in inputs):
                reasons.append("input off the ties")
        for pin in inputs:
            if pins[pin] in ties and pins[pin] not in bad_ties and not holds_tie(cluster, pins[pin]):
                bad_ties.add(pins[pin])
                faults.append(f"tie net {pins[pin]} holds inputs of its cluster but not its tie cell")
        if reasons:
            used.append((name, kind, location, reasons, [(pin, pins[pin]) for pin in inputs + (output,)]))
    return sorted(used), faults


# NEAREST SPARE
class Nearest:
    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [x for x, _ in self.points]

    def distance(self, x, y):
        best = float("inf")
        right = bisect.bisect_left(self.xs, x)
        left = right - 1
        while left >= 0 or right < len(self.points):
            if right < len(self.points):
                spare_x, spare_y = self.points[right]
                if spare_x - x >= best:
                    right = len(self.points)
                else:
                    best = min(best, spare_x - x + abs(spare_y - y))
                    right += 1
            if left >= 0:
                spare_x, spare_y = self.points[left]
                if x - spare_x >= best:
                    left = -1
                else:
                    best = min(best, x - spare_x + abs(spare_y - y))
                    left -= 1
        return best


# TABLES
def table(header, rows, numbers=True):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])]
        for cell, width in zip(row[1:], widths[1:]):
            cells.append(str(cell).rjust(width) if numbers else str(cell).ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "-" * len(lines[0]))
    return lines


def report(args):
    faults = []
    units, table_faults = read_units(args.units)
    faults += table_faults
    dbu, design, components, nets, def_faults = read_def(args.def_file)
    faults += def_faults
    if not dbu or dbu <= 0:
        return None, faults
    sizes = read_sizes(args.lef) if args.lef else None

    # SPARES AND REGISTERS
    spares, registers = [], []
    unplaced = []
    # The table's regexes are written on plain names, so drop the DEF escapes first.
    for name, master, location in components:
        plain = name.replace("\\", "")
        if plain.startswith("spare_"):
            match = SPARE_NAME.match(plain)
            kind = kind_of(master)
            if not match:
                faults.append(f"spare {name} does not parse as spare_<unit>_<index>__<cell>")
            if kind is None:
                faults.append(f"spare {name} has master {master}, which is no spare kind")
            if location is None:
                unplaced.append(name)
            if match and kind and location:
                spares.append((match["unit"], int(match["index"]), kind, master, location, name))
        elif master.startswith("SDFH"):
            if location is None:
                unplaced.append(name)
            else:
                registers.append((plain, location))
    for name in unplaced:
        faults.append(f"{name} is not placed")
    used, use_faults = spare_use(components, nets)
    faults += use_faults
    used_names = {name for name, _, _, _, _ in used}

    # REGIONS
    regions = list(units) + [GRID]
    counts = {region: {kind: 0 for kind in KINDS} for region in regions}
    used_counts = {region: {kind: 0 for kind in KINDS} for region in regions}
    clusters = {region: set() for region in regions}
    for unit, index, kind, master, location, name in spares:
        if unit not in counts:
            faults.append(f"spare {name} names unit {unit}, which is not in {args.units}")
            continue
        counts[unit][kind] += 1
        clusters[unit].add(index)
        if name in used_names:
            used_counts[unit][kind] += 1
    if not spares:
        faults.append(f"{args.def_file} has no spare cells")
    for region in regions:
        if region == GRID and args.no_grid and not clusters[GRID]:
            continue
        missing = [kind for kind in KINDS if counts[region][kind] == 0]
        if len(missing) == len(KINDS):
            faults.append(f"region {region} has no spare cluster, so every kind is missing")
        elif missing:
            faults.append(f"region {region} has no spare of kind {', '.join(missing)}")
        if region in units and clusters[region] and len(clusters[region]) != units[region]["clusters"]:
            faults.append(f"region {region} has {len(clusters[region])} spare clusters, "
                          f"{args.units} plans {units[region]['clusters']}")

    # REGISTERS BY UNIT
    members = {unit: [] for unit in units}
    pattern_counts = {unit: [0] * len(units[unit]["patterns"]) for unit in units}
    for plain, location in registers:
        for unit, entry in units.items():
            hit = False
            for position, (_, pattern) in enumerate(entry["patterns"]):
                if pattern.search(plain):
                    pattern_counts[unit][position] += 1
                    hit = True
            if hit:
                members[unit].append(location)
    for unit, entry in units.items():
        if not members[unit]:
            shown = " ".join(pattern for pattern, _ in entry["patterns"])
            faults.append(f"unit {unit}: its regexes ({shown}) match no register")
            continue
        for (pattern, _), count in zip(entry["patterns"], pattern_counts[unit]):
            if count == 0:
                faults.append(f"unit {unit}: regex {pattern} matches no register")

    lines = [f"generated by {SCRIPT} from {args.def_file} with unit table {args.units}",
             f"design {design or 'unnamed'}: {len(registers)} registers, {len(spares)} spare cells, "
             f"{dbu} database units per micron"]
    lines += [f"rule: {rule}" for rule in RULES] + [""]

    # COUNT TABLE
    shown_regions = [region for region in regions if not (region == GRID and args.no_grid and not clusters[GRID])]
    rows = []
    for region in shown_regions:
        kinds = [counts[region][kind] for kind in KINDS]
        planned = units[region]["clusters"] if region in units else "-"
        rows.append([region, planned, len(clusters[region])] + kinds + [sum(kinds)])
    totals = [sum(row[column] for row in rows) for column in range(3, len(KINDS) + 4)]
    planned_total = sum(entry["clusters"] for entry in units.values())
    rows.append(["total", planned_total, sum(row[2] for row in rows)] + totals)
    lines.append("Spare cells by region and kind")
    lines += table(["region", "planned", "clusters"] + KINDS + ["cells"], rows)
    if sizes is None:
        lines.append(f"spare cells: {len(spares)}, area not computed (no LEF given)")
    else:
        unknown = sorted({master for _, _, _, master, _, _ in spares if master not in sizes})
        for master in unknown:
            faults.append(f"spare master {master} has no SIZE in the given LEFs")
        if unknown:
            lines.append(f"spare cells: {len(spares)}, area not computed ({len(unknown)} masters without size)")
        else:
            area = sum(sizes[master] for _, _, _, master, _, _ in spares)
            lines.append(f"spare cells: {len(spares)}, area {area:.2f} um2")
    lines.append("")

    # USED SPARES
    lines.append(f"Used spare cells: {len(used)} of {len(spares)}")
    if used:
        rows = [[name, kind, ", ".join(reasons), " ".join(f"{pin}={net or '-'}" for pin, net in pins)]
                for name, kind, _, reasons, pins in used]
        lines += table(["spare", "kind", "use", "pins"], rows, numbers=False)
    lines.append("")
    rows = []
    for region in shown_regions:
        kinds = [used_counts[region][kind] for kind in KINDS]
        if sum(kinds):
            rows.append([region] + kinds + [sum(kinds)])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(KINDS) + 2)])
    lines.append("Used spare cells by region and kind, regions without one left out")
    lines += table(["region"] + KINDS + ["cells"], rows)
    lines.append("")

    # DISTANCE TABLE
    searches, origins = {}, {}
    for kind in KINDS:
        points = [location for _, _, spare_kind, _, location, name in spares
                  if spare_kind == kind and name not in used_names]
        if points:
            searches[kind] = Nearest(points)
    for _, _, kind, _, location, _ in spares:
        origins.setdefault(location, set()).add(kind)
    rows = []
    for unit in units:
        row = [unit, len(members[unit])]
        for kind in KINDS:
            if kind not in searches or not members[unit]:
                row.append("--")
                continue
            distances = [searches[kind].distance(x, y) / dbu for x, y in members[unit]]
            row.append(f"{statistics.median(distances):.1f}/{max(distances):.1f}")
        rows.append(row)
    # Only overlapping cells share an origin, so a shared one is a placement fault, used spare or not.
    for unit in units:
        shared = set().union(*(origins.get(location, set()) for location in members[unit]))
        for kind in KINDS:
            if kind in shared:
                faults.append(f"unit {unit}: a register shares its origin with a {kind} spare")
    lines.append("Distance in um from each unit's registers to the nearest unused spare of each kind, "
                 "median/maximum; used spares are taken and left out")
    lines += table(["unit", "registers"] + KINDS, rows)
    taken = [kind for kind in KINDS if kind not in searches and any(spare[2] == kind for spare in spares)]
    if taken:
        lines.append(f"every spare of kind {', '.join(taken)} is used")
    lines.append("")
    lines.append(f"spare table: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return lines, faults


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count a routed level's spare cells and their reach.")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the level")
    parser.add_argument("--units", required=True, help="spare unit table, flow/spares_<level>.txt")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="cell LEFs, for the spare area")
    parser.add_argument("--out", help="also write the tables here")
    parser.add_argument("--no-grid", action="store_true", help="the level has no grid clusters")
    args = parser.parse_args(argv)

    try:
        lines, faults = report(args)
    except SpareError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if lines is None:
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            faults.append(f"cannot write {args.out}: {error}")
    for fault in faults:
        print(f"error: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
