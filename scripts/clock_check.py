#!/usr/bin/env python3
"""Hold the clock network of the routed levels to the constraints' clock slew limit.

Reads the reports of flow/clock_check.tcl, one per level, mode and corner.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"

# REPORT GRAMMAR
# Every line of a report is one of these. Anything else is an unparsed line,
# which fails the check.
LINE_FORMS = [
    ("design", re.compile(r"design (\S+)$")),
    ("level", re.compile(r"level (\S+)$")),
    ("mode", re.compile(r"mode (\S+)$")),
    ("corner", re.compile(r"corner (\S+)$")),
    ("input", re.compile(r"input (\S+)$")),
    ("clock_path_limit", re.compile(rf"clock_path_limit_ps ({NUMBER}|none)$")),
    ("pin", re.compile(rf"pin (\S+) kind (port|tree_in|tree_out|gate_in|gate_out|register|macro|block) "
                       rf"slew_ps ({NUMBER}) limit_ps ({NUMBER}|none)$")),
    ("pins", re.compile(r"pins (\d+) without_limit (\d+) nets (\d+)$")),
    ("registers", re.compile(rf"registers count (\d+) min_ps ({NUMBER}) mean_ps ({NUMBER}) "
                             rf"max_ps ({NUMBER}) skew_ps ({NUMBER})$")),
    ("early", re.compile(rf"early (\S+) kind (macro|block) master (\S+) arrival_ps ({NUMBER}) lead_ps ({NUMBER})$")),
    ("end", re.compile(r"end$")),
]
SINGLE = ["design", "level", "mode", "corner", "input", "clock_path_limit", "pins", "registers", "end"]
LISTED = ["pin", "early"]


class ReportError(Exception):
    pass


def parse_report(path):
    """Return the facts of one report, or raise ReportError."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not text.strip():
        raise ReportError(f"{path}: empty report")
    facts = {kind: [] for kind in LISTED}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for kind, form in LINE_FORMS:
            match = form.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:120]}")
        if "end" in facts:
            raise ReportError(f"{path}:{number}: line after the end")
        if kind in LISTED:
            facts[kind].append(match.groups())
        elif kind in facts:
            raise ReportError(f"{path}:{number}: '{kind}' given twice")
        else:
            facts[kind] = match.groups()
    missing = [kind for kind in SINGLE if kind not in facts]
    if missing:
        raise ReportError(f"{path}: report is incomplete, missing: {', '.join(missing)}")

    pins = [{"name": name, "kind": kind, "slew": float(slew), "limit": None if limit == "none" else float(limit)}
            for name, kind, slew, limit in facts["pin"]]
    count, without_limit, _ = (int(value) for value in facts["pins"])
    if count != len(pins):
        raise ReportError(f"{path}: {len(pins)} pin lines where the report counts {count}")
    registers = facts["registers"]
    return {
        "path": str(path),
        "design": facts["design"][0],
        "level": facts["level"][0],
        "mode": facts["mode"][0],
        "corner": facts["corner"][0],
        "clock_path_limit": None if facts["clock_path_limit"][0] == "none" else float(facts["clock_path_limit"][0]),
        "pins": pins,
        "without_limit": without_limit,
        "registers": int(registers[0]),
        "insertion": tuple(float(value) for value in registers[1:4]),
        "skew": float(registers[4]),
        "early": [{"name": name, "kind": kind, "master": master, "arrival": float(arrival), "lead": float(lead)}
                  for name, kind, master, arrival, lead in facts["early"]],
    }


def judge(report):
    """Return the problems of one parsed report."""
    problems = []
    sdc_limit = report["clock_path_limit"]
    if sdc_limit is None:
        problems.append("the constraints set no clock path slew limit")
    if not report["pins"]:
        problems.append("no clock pins")
    if report["registers"] == 0:
        problems.append("no registers on the clock")
    unlimited = [pin["name"] for pin in report["pins"] if pin["limit"] is None]
    if unlimited:
        problems.append(f"{len(unlimited)} clock pins without a slew limit (first {', '.join(unlimited[:3])})")
    over = []
    for pin in report["pins"]:
        limits = [value for value in (pin["limit"], sdc_limit) if value is not None]
        if limits and pin["slew"] > min(limits):
            over.append(pin)
    if over:
        over.sort(key=lambda pin: pin["slew"], reverse=True)
        listed = ", ".join(f"{pin['name']} {pin['slew']:.2f}" for pin in over[:5])
        problems.append(f"{len(over)} clock pins over the slew limit ({listed})")
    return problems


def span(values):
    if not values:
        return "-"
    return f"{min(values):.1f}..{max(values):.1f}"


# BLOCK OFFSETS
# A hardened block's registers see the clock at its pin's arrival plus its
# own insertion, from the block's report of the same mode and corner.
def block_late(report, designs):
    late = []
    for item in report["early"]:
        block = designs.get((item["master"], report["mode"], report["corner"]))
        if item["kind"] == "block" and block is not None:
            late.append(item["arrival"] + block["insertion"][1] - report["insertion"][1])
    return late


def print_table(reports):
    designs = {(report["design"], report["mode"], report["corner"]): report for report in reports}
    print(f"{'level':<6} {'mode':<6} {'corner':<6} {'worst clock pin':<40} {'kind':<8} {'slew':>5} {'limit':>5} "
          f"{'sink':>5} {'ins min':>7} {'mean':>6} {'max':>6} {'skew':>5}  {'macro lead':<12} {'block lead':<12} "
          f"{'block late':<12}")
    for report in reports:
        worst = max(report["pins"], key=lambda pin: pin["slew"])
        limits = [value for value in (worst["limit"], report["clock_path_limit"]) if value is not None]
        limit = f"{min(limits):.1f}" if limits else "none"
        sinks = [pin["slew"] for pin in report["pins"] if pin["kind"] in ("register", "macro", "block")]
        sink = f"{max(sinks):.1f}" if sinks else "-"
        low, mean, high = report["insertion"]
        leads = {kind: [item["lead"] for item in report["early"] if item["kind"] == kind] for kind in ("macro", "block")}
        print(f"{report['level']:<6} {report['mode']:<6} {report['corner']:<6} {worst['name'][:40]:<40} "
              f"{worst['kind']:<8} {worst['slew']:>5.1f} {limit:>5} {sink:>5} {low:>7.1f} {mean:>6.1f} {high:>6.1f} "
              f"{report['skew']:>5.1f}  {span(leads['macro']):<12} {span(leads['block']):<12} "
              f"{span(block_late(report, designs)):<12}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of flow/clock_check.tcl")
    args = parser.parse_args(argv)

    failed = 0
    parsed = []
    for path in args.reports:
        try:
            report = parse_report(path)
        except ReportError as error:
            print(f"FAIL  {error}")
            failed += 1
            continue
        parsed.append(report)
    seen = set()
    for report in parsed:
        key = (report["level"], report["mode"], report["corner"])
        name = "/".join(key)
        problems = judge(report)
        if key in seen:
            problems.append("given twice")
        seen.add(key)
        if problems:
            print(f"FAIL  {name}: " + "; ".join(problems))
            failed += 1
        else:
            print(f"PASS  {name}: {len(report['pins'])} clock pins within {report['clock_path_limit']:g} ps")

    good = [report for report in parsed if report["pins"]]
    if good:
        print()
        print_table(good)
    print(f"clocks: {len(args.reports) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
