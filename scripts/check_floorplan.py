#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the plan's floorplan and scan rules.

Reads the fact files that flow/dump_floorplan.tcl writes, one per level.
"""

import argparse
import json
import re
import sys

# PLAN TARGETS
SLICE_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.03
QUEUE_HALO_UM = 2.0
DIE_RATIO = 2.0
DIE_RATIO_TOLERANCE = 0.005
CHANNEL_MAX_UM = 10.0
SLVT_SHARE_MAX = 0.32
SCAN_CHAINS = 8
SLICE_COUNT = 4
TABLE_MACROS = 16
QUEUE_MACROS = 8
TOP_LAYER = {"slice": "M6", "top": "M7"}
SLICE_PLACES = {
    "u_slice0": ("R0", "west", "north"),
    "u_slice1": ("R0", "east", "north"),
    "u_slice2": ("MX", "west", "south"),
    "u_slice3": ("MX", "east", "south"),
}
EDGE_TOLERANCE_UM = 0.01


class FactError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, level, name, check, facts):
        try:
            ok, text = check(facts)
        except FactError as error:
            ok, text = False, f"cannot be checked: {error}"
        except (KeyError, IndexError, TypeError, ValueError) as error:
            ok, text = False, f"cannot be checked: fact missing or malformed ({type(error).__name__}: {error})"
        print(f"{'PASS' if ok else 'FAIL'}  {level} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# GEOMETRY
def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def port_side(port, die):
    """Return the die edge that every shape of a port touches, or None."""
    sides = set()
    for box in port["boxes"]:
        touching = set()
        if abs(box[0] - die[0]) < EDGE_TOLERANCE_UM:
            touching.add("west")
        if abs(box[2] - die[2]) < EDGE_TOLERANCE_UM:
            touching.add("east")
        if abs(box[1] - die[1]) < EDGE_TOLERANCE_UM:
            touching.add("south")
        if abs(box[3] - die[3]) < EDGE_TOLERANCE_UM:
            touching.add("north")
        if len(touching) != 1:
            return None
        sides |= touching
    if len(sides) != 1:
        return None
    return sides.pop()


def pin_side(macro):
    """Return the side of a macro that its signal pins lie along."""
    box, pins = macro["box"], macro["pins"]
    if pins is None:
        raise FactError(f"{macro['name']} has no signal pin shapes")
    x, _ = centre(pins)
    x_mid, _ = centre(box)
    if width(pins) > width(box) / 2:
        raise FactError(f"{macro['name']} has pins across {width(pins):.1f} of {width(box):.1f} um")
    return "west" if x < x_mid else "east"


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    if not match:
        raise FactError(f"port {name} has no bit index")
    return int(match.group(1))


def plain_name(name):
    return name.replace("\\", "")


def macros_of(facts, master):
    return [m for m in facts["macros"] if m["master"] == master]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise FactError(f"layer {layer} is not a metal layer")
    return int(match.group(1))


# SHARED RULES
def routing_layers(level):
    def check(facts):
        settings = facts["settings"]
        if "signal_layers" in settings:
            layers = re.findall(r"M\d+", settings["signal_layers"])
        elif "min_routing_layer" in settings and "max_routing_layer" in settings:
            layers = [settings["min_routing_layer"], settings["max_routing_layer"]]
        else:
            raise FactError(f"flow/settings_{level}.tcl sets neither signal_layers nor "
                            "min_routing_layer and max_routing_layer")
        if len(layers) != 2:
            raise FactError(f"signal layers '{layers}' are not a range")
        low, high = (layer_number(layer) for layer in layers)
        wanted = layer_number(TOP_LAYER[level])
        pin_layers = {layer for port in facts["ports"] for layer in port["layers"]}
        stray = sorted(layer for layer in pin_layers if not low <= layer_number(layer) <= high)
        ok = 1 <= low <= high and high == wanted and not stray
        text = f"signals on M{low} to M{high} (plan M1 to {TOP_LAYER[level]}), pins on {', '.join(sorted(pin_layers))}"
        if stray:
            text += f", pins outside the range on {', '.join(stray)}"
        return ok, text
    return check


def halos(level, plan_halo=None):
    def check(facts):
        halo = float(facts["settings"]["macro_halo"])
        required = max(halo, plan_halo or 0.0)
        if not facts["macros"]:
            raise FactError("no macros")
        worst = min(facts["macros"], key=lambda m: m["clearance"])
        inside = [m for m in facts["macros"] if m["clearance"] < required - 1e-6]
        ok = not inside
        source = f"plan {plan_halo:g} um, settings macro_halo {halo:g} um" if plan_halo else f"settings macro_halo {halo:g} um"
        text = (f"halo {required:g} um ({source}); nearest cell {worst['clearance']:.3f} um from "
                f"{plain_name(worst['name'])} ({plain_name(worst['closest'])}); {len(inside)} of "
                f"{len(facts['macros'])} macros have a cell inside")
        return ok, text
    return check


def slvt_share(facts):
    cells = facts["cells"]
    standard, slvt = cells["standard"], cells["slvt"]
    if standard <= 0:
        raise FactError("no standard cells counted")
    share = slvt / standard
    ok = share <= SLVT_SHARE_MAX
    text = (f"{100 * share:.1f}% ({slvt} SLVT of {standard} cells without taps, fill and decaps), "
            f"at most {100 * SLVT_SHARE_MAX:.0f}%")
    return ok, text


def scan_common(facts):
    chains = facts["chains"]
    settings_chains = int(facts["settings"]["scan_chains"])
    cells = facts["cells"]
    problems = []
    if settings_chains != SCAN_CHAINS:
        problems.append(f"settings scan_chains {settings_chains}")
    if len(chains) != SCAN_CHAINS:
        problems.append(f"{len(chains)} scan_in ports")
    if cells["plain_flops"]:
        problems.append(f"{cells['plain_flops']} flops without scan")
    if facts["chained_flops"] != cells["scan_flops"]:
        problems.append(f"{cells['scan_flops'] - facts['chained_flops']} scan flops on no chain")
    if facts["scan_enable_off_count"]:
        problems.append(f"{facts['scan_enable_off_count']} SE pins not driven from scan_en "
                        f"(first {', '.join(facts['scan_enable_off'][:3])})")
    for chain in chains:
        if chain["error"]:
            problems.append(f"chain {chain['chain']}: {chain['error']}")
    return problems


# SLICE RULES
def slice_utilization(facts):
    cells = facts["cells"]["area"]
    rows = sum(width(r) * height(r) for r in facts["rows"])
    core = facts["core"]
    halo = float(facts["settings"]["macro_halo"])
    blocked = sum((width(m["box"]) + 2 * halo) * (height(m["box"]) + halo) for m in facts["macros"])
    utilization = cells / rows
    target = float(facts["settings"]["target_utilization"])
    ok = abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9 and target == SLICE_UTILIZATION
    text = (f"{100 * utilization:.1f}% ({cells:.0f} um2 of cells and taps over {rows:.0f} um2 of rows; "
            f"{100 * cells / (width(core) * height(core) - blocked):.1f}% over the core less macros and halos), "
            f"target {100 * SLICE_UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f} points, "
            f"settings target_utilization {target:g}")
    return ok, text


BAND_SIDE = re.compile(r"^(clk|rst_n|job_\w+|reg_\w+|scan_\w+)(\[\d+\])?$")
EGRESS = re.compile(r"^egr_\w+(\[\d+\])?$")


def slice_pin_sides(facts):
    die = facts["die"]
    wrong = []
    band_x = []
    for port in facts["ports"]:
        name = port["name"]
        side = port_side(port, die)
        if BAND_SIDE.match(name):
            wanted = "south"
            band_x.append(centre(port["boxes"][0])[0])
        elif EGRESS.match(name):
            wanted = "north"
        else:
            wrong.append(f"{name} (no rule)")
            continue
        if side != wanted:
            wrong.append(f"{name} on {side or 'no single edge'}")
    if not band_x:
        raise FactError("no band-side pins")
    middle = (band_x and (min(band_x) + max(band_x)) / 2) - (die[0] + die[2]) / 2
    off_middle = abs(middle) > 0.05 * width(die)
    ok = not wrong and not off_middle
    text = (f"{len(facts['ports'])} pins, {len(wrong)} on the wrong edge; band-side pins span "
            f"{min(band_x):.1f} to {max(band_x):.1f} um, centred {middle:+.1f} um from the middle")
    if wrong:
        text += "; " + ", ".join(wrong[:10])
    return ok, text


def lane_of(name):
    """Return the egress lane whose bank a slice egress pin belongs to."""
    index = bit(name)
    base = name.split("[")[0]
    if base in ("egr_req_valid", "egr_desc_valid"):
        return index
    if base == "egr_req_port":
        return index // 3
    if base == "egr_desc":
        return index // 32
    if base == "egr_nonempty":
        return index % 8
    raise FactError(f"egress pin {name} has no lane rule")


def slice_egress_over_banks(facts):
    """The egress pins of each lane stand over its own bank: in the banks' order, apart, and within the bank's reach."""
    banks = {}
    for macro in macros_of(facts, facts["settings"]["queue_macro"]):
        match = re.search(r"g_bank\[(\d+)\]", plain_name(macro["name"]))
        if not match:
            raise FactError(f"queue macro {macro['name']} has no bank index")
        banks[int(match.group(1))] = macro["box"]
    if sorted(banks) != list(range(QUEUE_MACROS)):
        raise FactError(f"queue banks {sorted(banks)}")

    # A bank's logic stands beside its macro, on either side, so its pins may
    # lie that far from the macro.
    settings = facts["settings"]
    logic = float(settings.get("bank_logic_width", 0)) or width(facts["core"]) / QUEUE_MACROS
    reach = logic + 2 * float(settings["macro_halo"])

    spans = {lane: [] for lane in range(QUEUE_MACROS)}
    for port in facts["ports"]:
        if EGRESS.match(port["name"]):
            spans[lane_of(port["name"])].append(centre(port["boxes"][0])[0])
    counts = [len(spans[lane]) for lane in range(QUEUE_MACROS)]
    if min(counts) == 0:
        raise FactError(f"egress pins per bank {counts}")

    stray = []
    for lane, xs in spans.items():
        box = banks[lane]
        far = [x for x in xs if x < box[0] - reach or x > box[2] + reach]
        if far:
            stray.append(f"{len(far)} pins of lane {lane} over {reach:.1f} um from bank {lane}")
    by_macro = sorted(range(QUEUE_MACROS), key=lambda lane: banks[lane][0])
    for left, right in zip(by_macro, by_macro[1:]):
        if max(spans[left]) >= min(spans[right]):
            stray.append(f"pins of lanes {left} and {right} overlap or cross")
    ok = not stray and len(set(counts)) == 1
    text = f"pins per bank {counts}, each lane within {reach:.1f} um of its bank, in the banks' order"
    if stray:
        text += "; " + ", ".join(stray[:8])
    return ok, text


def queue_row(facts):
    macros = macros_of(facts, facts["settings"]["queue_macro"])
    core = facts["core"]
    if len(macros) != QUEUE_MACROS:
        raise FactError(f"{len(macros)} queue macros")
    # Mirrored about the y axis, a bank keeps its place in the row and only
    # turns its pins to face the other way.
    turned = [plain_name(m["name"]) + " " + m["orientation"] for m in macros if m["orientation"] not in ("R0", "MY")]
    bottoms = [m["box"][1] for m in macros]
    gap = max(core[3] - m["box"][3] for m in macros)
    ok = not turned and max(bottoms) - min(bottoms) < 0.001 and 0 <= gap <= 0.27
    text = (f"{len(macros)} banks, orientations {sorted({m['orientation'] for m in macros})}, bottoms from "
            f"{min(bottoms):.3f} to {max(bottoms):.3f} um, top edge up to {gap:.3f} um below the north core edge")
    if turned:
        text += "; turned: " + ", ".join(turned)
    return ok, text


def slice_scan(facts):
    problems = scan_common(facts)
    lengths = []
    for chain in facts["chains"]:
        k = chain["chain"]
        steps = chain["steps"]
        if chain["error"]:
            continue
        if len(steps) != 2 or "flops" not in steps[0] or steps[1].get("port") != f"scan_out[{k}]":
            problems.append(f"chain {k} runs {describe(steps)}")
            continue
        lengths.append(steps[0]["flops"])
    text = (f"{len(facts['chains'])} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
            f"{facts['chained_flops']} of {facts['cells']['scan_flops']} scan flops chained")
    if problems:
        text += "; " + "; ".join(problems[:8])
    return not problems, text


def describe(steps):
    words = []
    for step in steps:
        if "flops" in step:
            words.append(f"{step['flops']} flops")
        elif "block" in step:
            words.append(f"{step['block']}.{step['pin']}")
        else:
            words.append(step.get("port", "?"))
    return " -> ".join(words) or "nowhere"


# TOP RULES
def top_die(facts):
    die = facts["die"]
    ratio = width(die) / height(die)
    ok = abs(ratio - DIE_RATIO) <= DIE_RATIO * DIE_RATIO_TOLERANCE
    return ok, f"{width(die):.2f} x {height(die):.2f} um, ratio {ratio:.4f} (plan 2:1)"


def slices(facts):
    found = {m["name"]: m for m in facts["macros"] if m["master"] == facts["settings"]["slice_master"]}
    if sorted(found) != sorted(SLICE_PLACES):
        raise FactError(f"slice instances {sorted(found)}")
    return found


def slice_places(facts):
    die_x, die_y = centre(facts["die"])
    wrong = []
    for name, (orientation, east_west, north_south) in SLICE_PLACES.items():
        macro = slices(facts)[name]
        x, y = centre(macro["box"])
        place = ("west" if x < die_x else "east", "north" if y > die_y else "south")
        if macro["orientation"] != orientation or place != (east_west, north_south):
            wrong.append(f"{name} {macro['orientation']} in the {place[1]}{place[0]}")
    text = ", ".join(f"{name} {slices(facts)[name]['orientation']}" for name in SLICE_PLACES)
    if wrong:
        text += "; wrong: " + ", ".join(wrong)
    return not wrong, text


def table_pairs(facts):
    macros = sorted(macros_of(facts, facts["settings"]["table_macro"]), key=lambda m: m["box"][0])
    if len(macros) != TABLE_MACROS:
        raise FactError(f"{len(macros)} table macros")
    problems = []
    channels = []
    bottoms = {m["box"][1] for m in macros}
    if max(bottoms) - min(bottoms) > 0.001:
        problems.append(f"bottoms from {min(bottoms):.3f} to {max(bottoms):.3f} um")
    for pair in range(TABLE_MACROS // 2):
        west, east = macros[2 * pair], macros[2 * pair + 1]
        channel = east["box"][0] - west["box"][2]
        channels.append(channel)
        if west["orientation"] != "MY" or east["orientation"] != "R0":
            problems.append(f"pair {pair} is {west['orientation']}/{east['orientation']}")
        if pin_side(west) != "east" or pin_side(east) != "west":
            problems.append(f"pair {pair} pins face {pin_side(west)}/{pin_side(east)}")
    text = (f"{len(macros)} macros in {len(channels)} pairs, channels {min(channels):.2f} to "
            f"{max(channels):.2f} um (settings pair_channel {facts['settings']['pair_channel']})")
    if problems:
        text += "; " + "; ".join(problems[:8])
    return not problems, text


def top_channels(facts):
    die = facts["die"]
    found = slices(facts)
    figures = {}
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        figures[f"{west}-{east}"] = found[east]["box"][0] - found[west]["box"][2]
    for name, (_, _, north_south) in SLICE_PLACES.items():
        box = found[name]["box"]
        if north_south == "north":
            figures[f"{name} strip"] = die[3] - box[3]
            band_edge, rows = box[1], [r for r in facts["rows"] if r[3] <= box[1] + 1e-6]
            gaps = [band_edge - r[3] for r in rows if r[0] < box[2] and r[2] > box[0]]
        else:
            figures[f"{name} strip"] = box[1] - die[1]
            band_edge, rows = box[3], [r for r in facts["rows"] if r[1] >= box[3] - 1e-6]
            gaps = [r[1] - band_edge for r in rows if r[0] < box[2] and r[2] > box[0]]
        if not gaps:
            raise FactError(f"no band rows beside {name}")
        figures[f"{name} band"] = min(gaps)
    wide = {key: value for key, value in figures.items() if value > CHANNEL_MAX_UM + 1e-6 or value < 0}
    text = ", ".join(f"{key} {value:.2f}" for key, value in figures.items()) + f" um (at most {CHANNEL_MAX_UM:g})"
    return not wide, text


TOP_SIDES = [
    (re.compile(r"^(clk|rst_n|job_\w+|rsp_\w+|scan_\w+)(\[\d+\])?$"), "west", None),
    (re.compile(r"^cnt_\w+(\[\d+\])?$"), "east", None),
    (re.compile(r"^egr0_\w+(\[\d+\])?$"), "north", "u_slice0"),
    (re.compile(r"^egr1_\w+(\[\d+\])?$"), "north", "u_slice1"),
    (re.compile(r"^egr2_\w+(\[\d+\])?$"), "south", "u_slice2"),
    (re.compile(r"^egr3_\w+(\[\d+\])?$"), "south", "u_slice3"),
]


def top_pin_sides(facts):
    die = facts["die"]
    found = slices(facts)
    wrong = []
    for port in facts["ports"]:
        name = port["name"]
        for pattern, wanted, over in TOP_SIDES:
            if pattern.match(name):
                break
        else:
            wrong.append(f"{name} (no rule)")
            continue
        side = port_side(port, die)
        if side != wanted:
            wrong.append(f"{name} on {side or 'no single edge'}")
        elif over:
            x = centre(port["boxes"][0])[0]
            box = found[over]["box"]
            if not box[0] <= x <= box[2]:
                wrong.append(f"{name} at x {x:.1f} beside {over}")
    text = f"{len(facts['ports'])} pins, {len(wrong)} misplaced"
    if wrong:
        text += "; " + ", ".join(wrong[:10])
    return not wrong, text


def top_scan(facts):
    problems = scan_common(facts)
    own = []
    for chain in facts["chains"]:
        k = chain["chain"]
        if chain["error"]:
            continue
        steps = list(chain["steps"])
        flops = steps.pop(-2)["flops"] if len(steps) > 1 and "flops" in steps[-2] else 0
        wanted = [{"block": f"u_slice{s}", "pin": f"scan_in[{k}]"} for s in range(SLICE_COUNT)]
        wanted.append({"port": f"scan_out[{k}]"})
        if steps != wanted or flops == 0:
            problems.append(f"chain {k} runs {describe(chain['steps'])}")
            continue
        own.append(flops)
    text = (f"{len(facts['chains'])} chains, each through u_slice0 to u_slice3 in order and then its own "
            f"{min(own, default=0)} to {max(own, default=0)} top flops; "
            f"{facts['chained_flops']} of {facts['cells']['scan_flops']} scan flops chained")
    if problems:
        text += "; " + "; ".join(problems[:8])
    return not problems, text


# MAIN
def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise FactError(f"{path}: {error}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="fact file of the slice")
    parser.add_argument("--top", help="fact file of the top")
    parser.add_argument("--slice-routed", help="fact file of the routed slice, for its SLVT share")
    parser.add_argument("--top-routed", help="fact file of the routed top, for its SLVT share")
    args = parser.parse_args(argv)
    if not (args.slice or args.top or args.slice_routed or args.top_routed):
        parser.error("give at least one fact file")

    report = Report()
    levels = []
    if args.slice:
        levels.append(("slice", args.slice, [
            ("utilization", slice_utilization),
            ("halos", halos("slice", QUEUE_HALO_UM)),
            ("pin sides", slice_pin_sides),
            ("egress pins over banks", slice_egress_over_banks),
            ("queue bank row", queue_row),
            ("routing layers", routing_layers("slice")),
            ("SLVT share", slvt_share),
            ("scan chains", slice_scan),
        ]))
    if args.top:
        levels.append(("top", args.top, [
            ("die", top_die),
            ("slice places", slice_places),
            ("table pairs", table_pairs),
            ("channels and strips", top_channels),
            ("halos", halos("top")),
            ("pin sides", top_pin_sides),
            ("routing layers", routing_layers("top")),
            ("SLVT share", slvt_share),
            ("scan chains", top_scan),
        ]))
    # Repair, hold buffers and the ECO stage's SLVT chains come after
    # placement, so the share is held on the routed levels too.
    if args.slice_routed:
        levels.append(("slice routed", args.slice_routed, [("SLVT share", slvt_share)]))
    if args.top_routed:
        levels.append(("top routed", args.top_routed, [("SLVT share", slvt_share)]))
    for level, path, rules in levels:
        try:
            facts = load(path)
        except FactError as error:
            print(f"FAIL  {level} facts: {error}")
            report.failed += 1
            continue
        for name, check in rules:
            report.rule(level, name, check, facts)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
