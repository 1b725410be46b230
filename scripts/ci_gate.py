#!/usr/bin/env python3
"""Judge the gate reports of flow/ci_gate.tcl, placed or routed, and the router's marker reports, against signoff/pending."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# REPORT GRAMMAR
# Each line of a report is one of these. Anything else is an unparsed line,
# which fails the gate.
LINE_FORMS = [
    ("design", re.compile(r"design (\S+)$")),
    ("mode", re.compile(r"mode (\S+)$")),
    ("input", re.compile(r"input (\S+)$")),
    ("stage", re.compile(r"stage (placed|routed)$")),
    ("corner", re.compile(r"corner (\S+)$")),
    ("sdc_message", re.compile(r"sdc_message (.+)$")),
    ("sdc_messages", re.compile(r"sdc_messages (\d+)$")),
    ("unconstrained", re.compile(r"unconstrained (.+)$")),
    ("unconstrained_report_lines", re.compile(r"unconstrained_report_lines (\d+)$")),
    ("placement", re.compile(r"placement (.+)$")),
    ("placement_report_lines", re.compile(r"placement_report_lines (\d+)$")),
    ("macro_error", re.compile(r"macro_error (.+)$")),
    ("macros", re.compile(r"macros (\d+) errors (\d+)$")),
    ("unconnected_supply", re.compile(r"unconnected_supply (.+)$")),
    ("supply_pins", re.compile(r"supply_pins (\d+) unconnected (\d+)$")),
    ("setup", re.compile(r"setup_slack_ps (-?[\d.]+(?:e[+-]?\d+)?) tns_ps (-?[\d.]+(?:e[+-]?\d+)?) violations (\d+)$")),
    ("hold", re.compile(r"hold_slack_ps (-?[\d.]+(?:e[+-]?\d+)?) tns_ps (-?[\d.]+(?:e[+-]?\d+)?) violations (\d+)$")),
    ("unrouted", re.compile(r"unrouted (\S+)$")),
    ("unrouted_nets", re.compile(r"unrouted_nets (\d+)$")),
    ("router_violation", re.compile(r"router_violation (\S+) (\d+)$")),
    ("router_violations", re.compile(r"router_violations (\d+)$")),
    ("end", re.compile(r"end$")),
]

SINGLE = ["design", "mode", "input", "corner", "sdc_messages", "unconstrained_report_lines",
          "placement_report_lines", "macros", "supply_pins", "setup", "end"]
LISTED = ["sdc_message", "unconstrained", "placement", "macro_error", "unconnected_supply",
          "unrouted", "router_violation"]
# A routed report also times hold, and its wiring checks come as a pair.
ROUTED = ["hold"]
WIRING = ["unrouted_nets", "router_violations"]


# ROUTER MARKERS
# The detailed router's -output_drc report gives each marker as its rule
# and then its box and layer. Other lines, such as the marker's sources,
# are passed over.
MARKER_RULE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
MARKER_PLACE = re.compile(r"^\s*(?:srcs:.*)?bbox = .* on Layer (\S+)")


class GateError(Exception):
    pass


def read_markers(path):
    """Return {RULE/LAYER: count} of a router report, spaces in rules as '_', or raise GateError.

    A missing report fails, and so does a marker without its layer, since a
    count that skips it would pass a layout that has it.
    """
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise GateError(f"cannot read the router's markers: {error}")
    counts = {}
    rule = None
    for number, line in enumerate(text.splitlines(), 1):
        match = MARKER_RULE.match(line)
        if match:
            if rule is not None:
                raise GateError(f"line {number}: marker '{rule}' has no layer")
            rule = match.group(1).replace(" ", "_")
            continue
        match = MARKER_PLACE.match(line)
        if match:
            if rule is None:
                raise GateError(f"line {number}: marker box without a rule: {line.strip()}")
            item = f"{rule}/{match.group(1)}"
            counts[item] = counts.get(item, 0) + 1
            rule = None
    if rule is not None:
        raise GateError(f"marker '{rule}' at the end has no layer")
    return counts


def parse_report(path):
    """Return the report as a dict of single facts and lists, or raise GateError."""
    text = Path(path).read_text()
    facts = {kind: [] for kind in LISTED}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for kind, form in LINE_FORMS:
            match = form.match(line)
            if match:
                break
        else:
            raise GateError(f"{path}:{number}: unparsed line: {line}")
        if kind in LISTED:
            facts[kind].append(" ".join(match.groups()))
        elif kind in facts:
            raise GateError(f"{path}:{number}: '{kind}' given twice")
        else:
            facts[kind] = match.groups()
    required = list(SINGLE)
    if facts.get("stage", ("placed",))[0] == "routed":
        required += ROUTED
    if any(kind in facts for kind in WIRING):
        required += WIRING
    missing = [kind for kind in required if kind not in facts]
    if missing:
        raise GateError(f"{path}: report is incomplete, missing: {', '.join(missing)}")
    return facts


def read_pending(path):
    """Return the pending rows as (key, reason) pairs; an absent file has none."""
    rows = []
    path = Path(path)
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def pending_row(rows, design, check, item):
    """Return the first row that covers design:check:item, or None.

    Rows of an early run (NAME starting 'early/') cover nothing here.
    """
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) < 2 or parts[0].startswith("early/"):
            continue
        name, row_check = parts[0], parts[1]
        row_item = ":".join(parts[2:]) if len(parts) > 2 else None
        if not fnmatch.fnmatchcase(design, name) or row_check != check:
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return key, reason
    return None


def against_pending(rows, design, check, item, failing, text):
    """Return (passed, text) for one item, which passes when it does not fail or a row covers it."""
    row = pending_row(rows, design, check, item)
    if not failing:
        if row:
            text += f" (pending row {row[0]} covers nothing here)"
        return True, text
    if row:
        return True, text + f", pending as {row[0]}: {row[1]}"
    return False, text + f", and signoff/pending has no row {design}:{check}:{item}"


def judge_markers(counts, rows, design):
    """Return (rule, passed, text) for the router's markers, the total and each rule on each layer."""
    results = [("routing rules", True, f"{sum(counts.values())} router violations")]
    for item, count in counts.items():
        passed, text = against_pending(rows, design, "routing", f"rules/{item}", count > 0, f"{count} markers")
        results.append((f"routing rules/{item}", passed, text))
    return results


def judge(facts, rows):
    """Return (rule, passed, text) for each rule of one report."""
    design = facts["design"][0]
    mode = facts["mode"][0]
    corner = facts["corner"][0]
    results = []

    def count_agrees(kind, total):
        if int(total) != len(facts[kind]):
            raise GateError(f"{design}/{mode}: {total} {kind} lines announced, {len(facts[kind])} found")

    count_agrees("sdc_message", facts["sdc_messages"][0])
    count_agrees("unconstrained", facts["unconstrained_report_lines"][0])
    count_agrees("placement", facts["placement_report_lines"][0])

    messages = facts["sdc_message"]
    results.append(("sdc", not messages, f"{len(messages)} messages while reading the constraints"
                    + "".join(f"\n    {m}" for m in messages[:20])))

    lines = facts["unconstrained"]
    results.append(("unconstrained", not lines, f"{len(lines)} report lines on unconstrained endpoints"
                    + "".join(f"\n    {m}" for m in lines[:20])))

    lines = facts["placement"]
    results.append(("placement", not lines, f"{len(lines)} report lines from the placement check"
                    + "".join(f"\n    {m}" for m in lines[:20])))

    macros, errors = facts["macros"]
    listed = facts["macro_error"]
    if int(errors) != len(listed):
        raise GateError(f"{design}/{mode}: {errors} macro errors announced, {len(listed)} found")
    results.append(("macros", int(errors) == 0, f"{errors} errors over {macros} macros"
                    + "".join(f"\n    {m}" for m in listed[:20])))

    pins, unconnected = facts["supply_pins"]
    listed = facts["unconnected_supply"]
    if min(int(unconnected), 50) != len(listed):
        raise GateError(f"{design}/{mode}: {unconnected} unconnected supply pins announced, {len(listed)} found")
    results.append(("supply", int(unconnected) == 0 and int(pins) > 0,
                    f"{unconnected} of {pins} supply pins off a supply net"
                    + "".join(f"\n    {m}" for m in listed[:20])))

    for kind, name in (("setup", "setup"), ("hold", "hold")):
        if kind not in facts:
            continue
        worst, total, violations = facts[kind]
        worst = float(worst)
        item = f"{name}/{mode}/{corner}"
        text = f"worst {worst:.2f} ps, total {float(total):.2f} ps, {violations} endpoints"
        passed, text = against_pending(rows, design, "slack", item, worst < 0, text)
        results.append((f"slack {item}", passed, text))

    if "unrouted_nets" in facts:
        count = int(facts["unrouted_nets"][0])
        listed = facts["unrouted"]
        if min(count, 50) != len(listed):
            raise GateError(f"{design}/{mode}: {count} unrouted nets announced, {len(listed)} found")
        text = f"{count} signal nets without wires" + "".join(f"\n    {m}" for m in listed[:20])
        passed, text = against_pending(rows, design, "routing", "opens", count > 0, text)
        results.append(("routing opens", passed, text))

    if "router_violations" in facts:
        total = int(facts["router_violations"][0])
        counts = {}
        for entry in facts["router_violation"]:
            item, count = entry.rsplit(" ", 1)
            counts[item] = counts.get(item, 0) + int(count)
        if sum(counts.values()) != total:
            raise GateError(f"{design}/{mode}: {total} router violations announced, {sum(counts.values())} listed")
        results += judge_markers(counts, rows, design)
    return results


def marker_lines(counts):
    """The gate report's lines for the router's markers."""
    lines = [f"router_violation {item} {count}" for item, count in counts.items()]
    return lines + [f"router_violations {sum(counts.values())}"]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--router", metavar="DESIGN",
                        help="the reports are the router's marker reports (-output_drc) of DESIGN")
    parser.add_argument("--count", action="store_true",
                        help="with --router, print the markers of one report as gate report lines and judge nothing")
    args = parser.parse_args(argv)

    # GATE REPORT LINES
    if args.count:
        if not args.router or len(args.reports) != 1:
            parser.error("--count takes --router and one report")
        try:
            counts = read_markers(args.reports[0])
        except GateError as error:
            print(f"FAIL  {args.reports[0]}: {error}", file=sys.stderr)
            return 1
        print("\n".join(marker_lines(counts)))
        return 0

    rows = read_pending(args.pending)
    if not Path(args.pending).exists():
        print(f"note: {args.pending} does not exist, so no row is pending")
    failed = 0
    passed = 0
    for path in args.reports:
        try:
            if args.router:
                label = f"{args.router} {path}"
                results = judge_markers(read_markers(path), rows, args.router)
            else:
                facts = parse_report(path)
                results = judge(facts, rows)
                label = f"{facts['design'][0]}/{facts['mode'][0]}"
        except (GateError, OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed += 1
            continue
        for rule, ok, text in results:
            print(f"{'PASS' if ok else 'FAIL'}  {label} {rule}: {text}")
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"{'router' if args.router else 'gate'}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
