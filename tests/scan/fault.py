#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain broken."""

import argparse
import json
import re
import sys
from pathlib import Path

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def instance_span(text, name):
    written = re.escape(name if PLAIN_NAME.match(name) else "\\" + name + " ")
    match = re.search(r"^\s*\S+\s+" + written + r"\s*\(", text, re.M)
    if not match:
        raise KeyError(f"no instance {name}")
    return match.start(), text.index(";", match.start())


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise KeyError(f"no pin {pin}")
    return match


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = pin_net(statement, pin)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return pin_net(text[start:end], pin).group(1)


def swap_scan_inputs(text, first, second):
    first_net, second_net = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    return set_pin(text, second, "SI", first_net)


def tie_scan_enable(text, flop):
    return set_pin(text, flop, "SE", "1'b0")


def chain_flops(description, chain):
    return [element["flop"] for element in description["chains"][chain]["elements"] if "flop" in element]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["swap", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    text = Path(args.netlist).read_text()
    flops = chain_flops(json.loads(Path(args.description).read_text()), args.chain)
    if len(flops) < 3:
        print(f"chain {args.chain} is too short to break")
        return 1
    if args.fault == "swap":
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        text = swap_scan_inputs(text, first, second)
        print(f"chain {args.chain}: {first} and {second} swap their scan inputs")
    else:
        flop = flops[len(flops) // 2]
        text = tie_scan_enable(text, flop)
        print(f"chain {args.chain}: scan enable of {flop} tied low")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
