#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
NUMBER = r"-?\d+(?:\.\d*)?(?:e[+-]?\d+)?"
# The sign-off item text reads "0.51234 % (at most 1), 3.59 mV at INSTANCE (X, Y)".
DROP_TEXT = re.compile(rf"^(?P<pct>{NUMBER}) % \(at most (?P<share>{NUMBER})\), (?P<mv>{NUMBER}) mV at ")
# The mV figure carries three significant digits, so supplies that differ by
# less than this are taken as the same.
SUPPLY_TOLERANCE = 0.02


class SumError(Exception):
    pass


def read_run(path, level):
    try:
        run = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SumError(f"{level}: cannot read {path}: {error}")
    if not isinstance(run, dict) or not isinstance(run.get("checks"), dict):
        raise SumError(f"{level}: {path} is no sign-off report")
    if not isinstance(run["checks"].get("ir"), dict):
        raise SumError(f"{level}: {path} has no ir check, so the drop was not analysed")
    return run


def read_drops(run, path, level, rails):
    """{rail: (drop %, drop mV, the level's share %, status)}, and the rails that could not be read."""
    items = {item.get("name"): item for item in run["checks"]["ir"].get("items", []) if isinstance(item, dict)}
    errors = [f"{item.get('name')}: {item.get('text')}" for name, item in items.items()
              if item.get("status") == "error" and not str(name).startswith("drop/")]
    reason = f" (ir {errors[0]})" if errors else ""
    drops, problems = {}, []
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level}: {path} has no drop for {rail}{reason}")
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            problems.append(f"{level}: {rail} has no measured drop: {item.get('status')}: {item.get('text')}")
            continue
        drops[rail] = (float(match["pct"]), float(match["mv"]), float(match["share"]), item["status"])
    return drops, problems


def figure(run, name):
    value = run.get("figures", {}).get(name)
    return value.get("value") if isinstance(value, dict) else value


def main(argv=None):
    parser = argparse.ArgumentParser(description="Add the slice's and the top's IR drop on each rail.")
    parser.add_argument("--slice", required=True, help="report.json of the slice's power and ir run")
    parser.add_argument("--top", required=True, help="report.json of the top's power and ir run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit on the sum, in % of the supply")
    args = parser.parse_args(argv)

    problems, levels = [], {}
    for level, path in (("slice", args.slice), ("top", args.top)):
        try:
            run = read_run(path, level)
        except SumError as error:
            problems.append(str(error))
            continue
        drops, missing = read_drops(run, path, level, args.rails)
        problems += missing
        levels[level] = (run, drops)

    # RAIL TABLE
    print(f"{'rail':6}{'slice':>18}{'top':>18}{'sum':>18}{'limit':>9}  result")
    for rail in args.rails:
        found = [levels[level][1].get(rail) if level in levels else None for level in ("slice", "top")]
        cells = [f"{drop[0]:.3f}% {drop[1]:6.2f} mV" if drop else "--" for drop in found]
        if None in found:
            print(f"{rail:6}{cells[0]:>18}{cells[1]:>18}{'--':>18}{args.limit:8.1f}%  missing")
            continue
        (slice_pct, slice_mv, slice_share, _), (top_pct, top_mv, top_share, _) = found
        total_pct, total_mv = slice_pct + top_pct, slice_mv + top_mv
        verdict = "pass" if total_pct <= args.limit else "FAIL"
        print(f"{rail:6}{cells[0]:>18}{cells[1]:>18}{f'{total_pct:.3f}% {total_mv:6.2f} mV':>18}"
              f"{args.limit:8.1f}%  {verdict}")
        if verdict != "pass":
            problems.append(f"{rail}: the levels' drops add to {total_pct:.3f}%, over {args.limit:g}%")
        supplies = [mv / pct / 10 for pct, mv in ((slice_pct, slice_mv), (top_pct, top_mv)) if pct > 0]
        if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > SUPPLY_TOLERANCE * max(supplies):
            problems.append(f"{rail}: the levels were analysed at different supplies "
                            f"({supplies[0]:.3f} V and {supplies[1]:.3f} V), so their shares do not add")
        for level, pct, share in (("slice", slice_pct, slice_share), ("top", top_pct, top_share)):
            if pct > share:
                print(f"note: {rail} {level} drop {pct:.3f}% is over its share of {share:g}%")
        if abs(slice_share + top_share - args.limit) > 1e-9:
            print(f"note: {rail} shares {slice_share:g}% and {top_share:g}% do not add to {args.limit:g}%")

    # POWER
    for level, (run, _) in levels.items():
        total, macros = figure(run, "power_mw"), figure(run, "macro_power_mw")
        if isinstance(total, (int, float)) and isinstance(macros, (int, float)) and total > 0:
            print(f"power: {level} {total:.2f} mW, macros {macros:.2f} mW ({100 * macros / total:.0f}%)")
        else:
            print(f"power: {level} has no power figure")

    for problem in problems:
        print(f"error: {problem}")
    print(f"ir sum: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
