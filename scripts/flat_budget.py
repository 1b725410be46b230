#!/usr/bin/env python3
"""Summarize the flat timing reports of flow/flat_timing.tcl against the slice's port budgets."""

import argparse
import re
import sys
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = ["egress_in", "egress_out", "band_in", "band_out", "scan"]
PATH_CLASSES = ["inside", "in", "out"]
NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"
# The design's names for nets that the extraction names otherwise are matched
# by their pins, which is no fault. The flat timing run counts this message
# under a neutral key.
ACCEPTED_SPEF_CODES = {"spef_nets_found_by_pins"}

# REPORT GRAMMAR
# Each line of a report is one of these. Anything else is an unparsed line,
# which fails the summary.
LINE_FORMS = [
    ("design", re.compile(r"design (\S+)$")),
    ("mode", re.compile(r"mode (\S+)$")),
    ("corner", re.compile(r"corner (\S+)$")),
    ("netlists", re.compile(r"netlists (\S+) (\S+)$")),
    ("spef_message", re.compile(r"spef_message (.+)$")),
    ("spef_count", re.compile(r"spef_count (\S+) (\d+)$")),
    ("spef", re.compile(r"spef (\S+) (\S+)$")),
    ("sdc_message", re.compile(r"sdc_message (.+)$")),
    ("sdc_count", re.compile(r"sdc_count (\S+) (\d+)$")),
    ("sdc", re.compile(r"sdc (\S+)$")),
    ("period", re.compile(rf"period_ps ({NUMBER})$")),
    ("setup_uncertainty", re.compile(rf"setup_uncertainty_ps ({NUMBER})$")),
    ("dangling", re.compile(r"dangling (\S+)$")),
    ("unannotated", re.compile(r"unannotated (\S+)$")),
    ("partial", re.compile(r"partial (\S+)$")),
    ("annotation", re.compile(r"annotation unannotated (\d+) dangling (\d+) partial (\d+)$")),
    ("setup", re.compile(rf"setup wns_ps ({NUMBER}) tns_ps ({NUMBER}) violations (\d+)$")),
    ("hold", re.compile(rf"hold wns_ps ({NUMBER}) tns_ps ({NUMBER}) violations (\d+)$")),
    ("setup_worst", re.compile(rf"setup_worst (none|{NUMBER} \S+ \S+)$")),
    ("hold_worst", re.compile(rf"hold_worst (none|{NUMBER} \S+ \S+)$")),
    ("misses", re.compile(r"misses (setup|hold) (\S+) (\S+) (\d+)$")),
    ("paths", re.compile(rf"paths (\S+) (inside|in|out) (setup|hold) (none|({NUMBER}) (\S+) (\S+))$")),
    ("clock", re.compile(rf"clock (\S+) count (\d+) mean_ps ({NUMBER}) min_ps ({NUMBER}) max_ps ({NUMBER})$")),
    ("offset", re.compile(rf"offset (\S+) late_ps ({NUMBER}) clock_pin_ps ({NUMBER}) insertion_ps ({NUMBER})$")),
    ("top_reference", re.compile(rf"top_reference (\S+) arrival_ps ({NUMBER})$")),
    ("budget", re.compile(r"budget (\S+)$")),
    ("port_columns", re.compile(r"port_columns (.+)$")),
    ("port", re.compile(rf"port (\S+) (\S+) (input|output) (\S+) ({NUMBER}) (\d+)"
                        rf" (-|{NUMBER}) (-|{NUMBER}) (-|{NUMBER}) (-|{NUMBER}) (-|{NUMBER})$")),
    ("end", re.compile(r"end$")),
]
SINGLE = ["design", "mode", "corner", "netlists", "spef", "sdc", "period", "setup_uncertainty", "annotation", "setup",
          "hold", "setup_worst", "hold_worst", "top_reference", "budget", "port_columns", "end"]

EXTRACTION_FORMS = [
    ("level", re.compile(r"level (\S+)$")),
    ("corner", re.compile(r"corner (\S+)$")),
    ("input", re.compile(r"input (\S+)$")),
    ("renamed_nets", re.compile(r"renamed_nets (\d+)$")),
    ("layout_faults", re.compile(r"layout_faults (\d+)$")),
    ("spef", re.compile(r"spef (\S+)$")),
    ("nets", re.compile(r"nets (\d+)$")),
    ("end", re.compile(r"end$")),
]

PORT_COLUMNS = ["instance", "pin", "direction", "group", "budget_share", "cells", "setup_used_ps",
                "setup_share", "setup_margin_ps", "hold_used_ps", "hold_margin_ps"]


class ReportError(Exception):
    pass


def value(text):
    return None if text == "-" else float(text)


def read_lines(path, forms):
    """Yield (kind, groups, number, line) for every line, or raise ReportError."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing report")
    text = path.read_text()
    if not text.strip():
        raise ReportError(f"{path}: empty report")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for kind, form in forms:
            match = form.match(line)
            if match:
                yield kind, match.groups(), number, line
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")


def parse_extraction(path):
    facts = {}
    for kind, groups, number, _ in read_lines(path, EXTRACTION_FORMS):
        if kind in facts:
            raise ReportError(f"{path}:{number}: '{kind}' given twice")
        facts[kind] = groups[0] if groups else True
    missing = [kind for kind, _ in EXTRACTION_FORMS if kind not in facts]
    if missing:
        raise ReportError(f"{path}: report is incomplete, missing: {', '.join(missing)}")
    return facts


def parse_report(path):
    """Return one session's report as a dict, or raise ReportError."""
    facts = {"spef_message": [], "spef_count": {}, "sdc_message": [], "sdc_count": {},
             "dangling": [], "unannotated": [], "partial": [], "paths": {}, "clock": {},
             "offset": {}, "ports": [], "misses": []}
    for kind, groups, number, line in read_lines(path, LINE_FORMS):
        where = f"{path}:{number}"
        if kind in ("spef_message", "sdc_message", "dangling", "unannotated", "partial"):
            facts[kind].append(groups[0])
        elif kind in ("spef_count", "sdc_count"):
            facts[kind][groups[0]] = int(groups[1])
        elif kind == "misses":
            facts["misses"].append((groups[0], groups[1], groups[2], int(groups[3])))
        elif kind == "paths":
            key = groups[:3]
            if key in facts["paths"]:
                raise ReportError(f"{where}: paths {' '.join(key)} given twice")
            facts["paths"][key] = None if groups[3] == "none" else (float(groups[4]), groups[5], groups[6])
        elif kind == "clock":
            facts["clock"][groups[0]] = {"count": int(groups[1]), "mean": float(groups[2]),
                                         "min": float(groups[3]), "max": float(groups[4])}
        elif kind == "offset":
            facts["offset"][groups[0]] = {"late": float(groups[1]), "pin": float(groups[2]),
                                          "insertion": float(groups[3])}
        elif kind == "port":
            if "port_columns" not in facts or facts["port_columns"][0].split() != PORT_COLUMNS:
                raise ReportError(f"{where}: port line before the expected port_columns line")
            port = dict(zip(PORT_COLUMNS, groups))
            for column in PORT_COLUMNS[4:]:
                port[column] = int(port[column]) if column == "cells" else value(port[column])
            if port["group"] not in GROUPS:
                raise ReportError(f"{where}: unknown port group {port['group']}")
            facts["ports"].append(port)
        elif kind in facts:
            raise ReportError(f"{where}: '{kind}' given twice")
        else:
            facts[kind] = groups
    missing = [kind for kind in SINGLE if kind not in facts]
    missing += [f"paths {slice_name} {path_class} {check}" for slice_name in SLICES
                for path_class in PATH_CLASSES for check in ("setup", "hold")
                if (slice_name, path_class, check) not in facts["paths"]]
    missing += [f"clock {group}" for group in ["top"] + SLICES if group not in facts["clock"]]
    missing += [f"offset {slice_name}" for slice_name in SLICES if slice_name not in facts["offset"]]
    missing += [f"ports of {slice_name}" for slice_name in SLICES
                if not any(port["instance"] == slice_name for port in facts["ports"])]
    if missing:
        raise ReportError(f"{path}: report is incomplete, missing: {', '.join(missing)}")
    facts["period"] = float(facts["period"][0])
    return facts


def faults(facts, path):
    """Reasons why the session's timing can't be trusted."""
    found = []
    for code, count in sorted(facts["spef_count"].items()):
        if code not in ACCEPTED_SPEF_CODES:
            found.append(f"{path}: {count} parasitics message(s) {code}")
    if "ERROR" in facts["sdc_count"]:
        found.append(f"{path}: the constraints failed to read")
    unannotated, _, partial = (int(number) for number in facts["annotation"])
    if unannotated:
        found.append(f"{path}: {unannotated} driver(s) with loads and no parasitics")
    if partial:
        found.append(f"{path}: {partial} driver(s) with parasitics in part")
    return found


def state(port):
    if port["cells"] == 0:
        return "unused"
    if port["setup_used_ps"] is None:
        return "untimed"
    return "timed"


def worst(ports, column):
    timed = [port for port in ports if port[column] is not None]
    return min(timed, key=lambda port: port[column]) if timed else None


def format_margin(port, column, share=False):
    if port is None:
        return "--"
    text = f"{port['pin']} {port[column]:+.1f}"
    if share:
        text += f" ({port['setup_share'] * 100:.1f}% of {port['budget_share'] * 100:.0f}%)"
    return text


def format_path(path):
    return "--" if path is None else f"{path[0]:+.1f}"


def summary(facts, path):
    lines = []
    setup, hold = facts["setup"], facts["hold"]
    lines.append(f"{facts['mode'][0]} {facts['corner'][0]} ({path}), period {facts['period']:.0f} ps")
    lines.append(f"  setup WNS {float(setup[0]):+.2f} ps, TNS {float(setup[1]):.2f} ps, {setup[2]} endpoints;"
                 f" hold WNS {float(hold[0]):+.2f} ps, TNS {float(hold[1]):.2f} ps, {hold[2]} endpoints")
    lines.append(f"  worst setup {facts['setup_worst'][0]}")
    lines.append(f"  worst hold {facts['hold_worst'][0]}")
    for check in ("setup", "hold"):
        found = [f"{count} from {start} to {end}" for kind, start, end, count in facts["misses"] if kind == check]
        if found:
            lines.append(f"  failing {check} endpoints: {', '.join(found)}")
    top = facts["clock"]["top"]
    lines.append(f"  top registers: {top['count']}, mean {top['mean']:.1f} ps, {top['min']:.1f} to {top['max']:.1f}")
    for slice_name in SLICES:
        clock, offset = facts["clock"][slice_name], facts["offset"][slice_name]
        lines.append(f"  {slice_name} registers: {clock['count']}, mean {clock['mean']:.1f} ps,"
                     f" {offset['late']:+.1f} against the top, clock pin {offset['pin']:.1f}"
                     f" and insertion {offset['insertion']:.1f}")
    lines.append("  worst slack by slice (ps), setup/hold:")
    lines.append(f"    {'instance':<9} {'inside':>15} {'in':>15} {'out':>15}")
    for slice_name in SLICES:
        cells = [f"{format_path(facts['paths'][(slice_name, path_class, 'setup')])}/"
                 f"{format_path(facts['paths'][(slice_name, path_class, 'hold')])}"
                 for path_class in PATH_CLASSES]
        lines.append(f"    {slice_name:<9} " + " ".join(f"{cell:>15}" for cell in cells))
    lines.append("  ports against the budget (margin in ps, share used of the budget share):")
    for slice_name in SLICES:
        for group in GROUPS:
            ports = [port for port in facts["ports"] if port["instance"] == slice_name and port["group"] == group]
            if not ports:
                continue
            states = [state(port) for port in ports]
            over = sum(1 for port in ports if port["setup_margin_ps"] is not None and port["setup_margin_ps"] < 0)
            held = sum(1 for port in ports if port["hold_margin_ps"] is not None and port["hold_margin_ps"] < 0)
            counts = f"{len(ports)} ports, {over} over"
            if any(port["direction"] == "input" for port in ports):
                counts += f", {held} under the hold allowance"
            for name in ("untimed", "unused"):
                if name in states:
                    counts += f", {states.count(name)} {name}"
            lines.append(f"    {slice_name} {group}: {counts}")
            lines.append(f"      setup {format_margin(worst(ports, 'setup_margin_ps'), 'setup_margin_ps', True)}")
            if any(port["direction"] == "input" for port in ports):
                lines.append(f"      hold {format_margin(worst(ports, 'hold_margin_ps'), 'hold_margin_ps')}")
    for message in facts["sdc_message"]:
        lines.append(f"  constraints: {message}")
    for message in facts["spef_message"]:
        lines.append(f"  parasitics: {message}")
    return lines


def misses(facts):
    """What the session leaves open, as (key, text) pairs: negative slack, and
    ports over their budget share or under the hold allowance."""
    found = []
    session = f"{facts['mode'][0]} {facts['corner'][0]}"
    for check in ("setup", "hold"):
        wns, _, count = facts[check]
        if float(wns) < 0:
            found.append(("flat_slack", f"{session}: {check} WNS {float(wns):+.2f} ps on {count} endpoints"))
    for slice_name in SLICES:
        for group in GROUPS:
            ports = [port for port in facts["ports"] if port["instance"] == slice_name and port["group"] == group]
            over = [port for port in ports if port["setup_margin_ps"] is not None and port["setup_margin_ps"] < 0]
            held = [port for port in ports if port["hold_margin_ps"] is not None and port["hold_margin_ps"] < 0]
            if over:
                port = worst(over, "setup_margin_ps")
                found.append(("flat_budget", f"{session}: {slice_name} {group}, {len(over)} port(s) over the budget,"
                                             f" worst {format_margin(port, 'setup_margin_ps', True)}"))
            if held:
                port = worst(held, "hold_margin_ps")
                found.append(("flat_budget", f"{session}: {slice_name} {group}, {len(held)} port(s) under the hold"
                                             f" allowance, worst {format_margin(port, 'hold_margin_ps')}"))
    return found


def read_pending(path):
    """Keys of the rows in the pending list; an absent file has none."""
    if path is None or not Path(path).exists():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def write_tsv(path, sessions):
    columns = ["mode", "corner"] + PORT_COLUMNS + ["state"]
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for facts in sessions:
            for port in facts["ports"]:
                row = [facts["mode"][0], facts["corner"][0]]
                for column in PORT_COLUMNS:
                    item = port[column]
                    row.append("-" if item is None else str(item))
                row.append(state(port))
                out.write("\t".join(row) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="session reports, one a mode and corner")
    parser.add_argument("--extraction", action="append", default=[], help="an extraction report; may be repeated")
    parser.add_argument("--tsv", help="write every port of every session here")
    parser.add_argument("--summary", help="write the summary here as well")
    parser.add_argument("--pending", help="pending list whose rows flat_slack and flat_budget keep misses open")
    args = parser.parse_args(argv)
    pending = read_pending(args.pending)

    lines = []
    problems = []
    for path in args.extraction:
        try:
            facts = parse_extraction(path)
        except ReportError as error:
            problems.append(str(error))
            continue
        lines.append(f"extraction {facts['level']} {facts['corner']}: {facts['nets']} nets,"
                     f" {facts['renamed_nets']} renamed, {facts['layout_faults']} layout faults kept")
    sessions = []
    seen = set()
    for path in args.reports:
        try:
            facts = parse_report(path)
        except ReportError as error:
            problems.append(str(error))
            continue
        key = (facts["mode"][0], facts["corner"][0])
        if key in seen:
            problems.append(f"{path}: {key[0]} {key[1]} given twice")
            continue
        seen.add(key)
        problems.extend(faults(facts, path))
        sessions.append(facts)
        lines.extend(summary(facts, path))
    if args.tsv:
        write_tsv(args.tsv, sessions)
    open_items = 0
    for facts in sessions:
        for key, text in misses(facts):
            if key in pending:
                lines.append(f"open  {text} (pending as {key})")
                open_items += 1
            else:
                problems.append(f"{text}, and the pending list has no row {key}")
    lines.extend(f"FAIL  {problem}" for problem in problems)
    lines.append(f"flat timing: {len(sessions)} of {len(args.reports)} reports read,"
                 f" {len(problems)} fault(s), {open_items} pending")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        Path(args.summary).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
