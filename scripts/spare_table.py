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


def read_def(path):
    """Database units per micron, design name and the components as (name, master, location), with the faults."""
    units, design, declared = None, None, None
    components, faults, broken = [], [], []
    section, statement, start = False, [], 0
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                stripped = line.strip()
                if not section:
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
                        section = True
                    continue
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        broken.append((start, " ".join(statement)))
                        statement = []
                    section = False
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
    except (OSError, UnicodeDecodeError) as error:
        raise SpareError(f"cannot read the DEF {path}: {error}")

    if declared is None:
        raise SpareError(f"{path} has no COMPONENTS section")
    if section:
        faults.append(f"{path}: the COMPONENTS section has no END COMPONENTS")
        if statement:
            broken.append((start, " ".join(statement)))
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
    return units, design, components, faults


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
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "-" * len(lines[0]))
    return lines


def report(args):
    faults = []
    units, table_faults = read_units(args.units)
    faults += table_faults
    dbu, design, components, def_faults = read_def(args.def_file)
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

    # REGIONS
    regions = list(units) + [GRID]
    counts = {region: {kind: 0 for kind in KINDS} for region in regions}
    clusters = {region: set() for region in regions}
    for unit, index, kind, master, location, name in spares:
        if unit not in counts:
            faults.append(f"spare {name} names unit {unit}, which is not in {args.units}")
            continue
        counts[unit][kind] += 1
        clusters[unit].add(index)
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
             f"{dbu} database units per micron", ""]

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

    # DISTANCE TABLE
    searches = {}
    for kind in KINDS:
        points = [location for _, _, spare_kind, _, location, _ in spares if spare_kind == kind]
        if points:
            searches[kind] = Nearest(points)
    rows = []
    for unit in units:
        row = [unit, len(members[unit])]
        for kind in KINDS:
            if kind not in searches or not members[unit]:
                row.append("--")
                continue
            distances = [searches[kind].distance(x, y) / dbu for x, y in members[unit]]
            # Only overlapping cells share an origin, so a zero distance is a placement fault.
            if min(distances) == 0:
                faults.append(f"unit {unit}: a register shares its origin with a {kind} spare")
            row.append(f"{statistics.median(distances):.1f}/{max(distances):.1f}")
        rows.append(row)
    lines.append("Distance in um from each unit's registers to the nearest spare of each kind, median/maximum")
    lines += table(["unit", "registers"] + KINDS, rows)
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
