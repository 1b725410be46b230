#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist, and judge the shift simulation of them."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CHAINS = 8
SHOWN = 40

# CELL CLASSES
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is not None:
            tokens.append(match.group(kind))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> direction
        self.ranges = {}     # bus name -> (msb, lsb)
        self.instances = {}  # name -> (master, {pin: [bits, msb first]})
        self.assigns = []    # (lhs bit, rhs bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return {bit for port, way in self.ports.items() if way == direction for bit in self.bits(port)}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns += list(zip(lhs, rhs))
            else:
                if self.peek() == "#":
                    raise NetlistError(f"parameters on an instance of {keyword} are not read")
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (keyword, pins)


def read_netlist(path, top=None):
    tokens = tokenize(Path(path).read_text())
    parser = Parser(tokens)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        return list(modules.values())[-1]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def bare(name):
    return name[1:] if name.startswith("\\") else name


# CHAIN TRACER
class Tracer:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks    # master -> description of its chains
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - index))
        for lhs, rhs in module.assigns:
            self.loads.setdefault(rhs, []).append((None, lhs, 0))
        self.outputs = module.port_bits("output")

    def pin_bit(self, instance, pin, number):
        bits = self.module.instances[instance][1].get(pin)
        if not bits or number >= len(bits):
            raise NetlistError(f"{bare(instance)} has no pin {pin}[{number}]")
        return bits[len(bits) - 1 - number]

    def reach(self, net):
        """Return the scan ends that net reaches through buffers, inverters and assigns."""
        ends = []
        seen = set()
        stack = [(net, 0, 0)]
        while stack:
            bit, inverted, cells = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                ends.append(("port", bit, inverted, cells))
            for instance, pin, number in self.loads.get(bit, []):
                if instance is None:
                    stack.append((pin, inverted, cells))
                    continue
                master = self.module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", instance, inverted, cells))
                elif master in self.blocks and pin == "scan_in":
                    ends.append(("block", (instance, number), inverted, cells))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.module.instances[instance][1].get("Y")
                    if output and len(output) == 1:
                        flip = 1 if INVERTER.match(master) else 0
                        stack.append((output[0], inverted ^ flip, cells + 1))
        return ends

    def trace(self, chain, owner, errors):
        head = f"scan_in[{chain}]"
        tail = f"scan_out[{chain}]"
        net = head
        inverted = 0
        path_cells = 0
        length = 0
        elements = []
        label = head
        while True:
            ends = [end for end in self.reach(net) if end[0] != "port" or end[1].startswith("scan_out[")]
            if not ends:
                errors.append(f"chain {chain}: breaks after {label}, whose output reaches no scan input or {tail}")
                return None
            if len(ends) > 1:
                names = ", ".join(describe_end(end) for end in ends)
                errors.append(f"chain {chain}: forks after {label} to {names}")
                return None
            kind, target, flip, cells = ends[0]
            inverted ^= flip
            path_cells += cells
            if kind == "port":
                if target != tail:
                    errors.append(f"chain {chain}: ends at {target}, not {tail}")
                    return None
                break
            if kind == "flop":
                name = bare(target)
                if target in owner:
                    other = owner[target]
                    where = "twice on this chain" if other == chain else f"also on chain {other}"
                    errors.append(f"chain {chain}: flop {name} is {where}")
                    return None
                owner[target] = chain
                inverted ^= 1
                length += 1
                elements.append({"flop": name, "inverted": bool(inverted)})
                label = f"flop {name}"
                net = self.pin_bit(target, "QN", 0)
                continue
            instance, number = target
            block = self.blocks[self.module.instances[instance][0]]
            if number != chain:
                errors.append(f"chain {chain}: enters {bare(instance)} at scan_in[{number}]")
                return None
            if (instance, chain) in owner:
                errors.append(f"chain {chain}: enters {bare(instance)} twice")
                return None
            owner[(instance, chain)] = chain
            inner = block["chains"][chain]
            inverted ^= int(inner["inverted"])
            length += inner["length"]
            elements.append({"block": bare(instance), "design": block["design"],
                             "length": inner["length"], "inverted": bool(inverted)})
            label = f"{bare(instance)}/scan_out[{chain}]"
            net = self.pin_bit(instance, "scan_out", chain)
        flops = sum(1 for element in elements if "flop" in element)
        if length == 0:
            errors.append(f"chain {chain}: holds no flop")
        return {"chain": chain, "length": length, "inverted": bool(inverted), "flops": flops,
                "path_cells": path_cells, "elements": elements}


def describe_end(end):
    kind, target = end[0], end[1]
    if kind == "flop":
        return f"flop {bare(target)}"
    if kind == "block":
        return f"{bare(target[0])}/scan_in[{target[1]}]"
    return target


def describe(netlist, top=None, blocks=(), expect_blocks=()):
    """Return (description, errors) for the netlist's chains."""
    module = read_netlist(netlist, top)
    known = {block["design"]: block for block in blocks}
    tracer = Tracer(module, known)
    errors = []
    owner = {}
    for port in ("scan_in", "scan_out"):
        if module.ranges.get(port) != (CHAINS - 1, 0):
            errors.append(f"{module.name} has no port {port}[{CHAINS - 1}:0]")
    chains = []
    if not errors:
        for chain in range(CHAINS):
            chains.append(tracer.trace(chain, owner, errors))

    # FLOPS ON NO CHAIN
    for name, (master, _) in sorted(module.instances.items()):
        if SCAN_FLOP.match(master) and name not in owner:
            errors.append(f"flop {bare(name)} is on no chain")
        elif PLAIN_SEQUENTIAL.match(master):
            errors.append(f"flop {bare(name)} ({master}) has no scan input")
        elif master in known:
            for chain in range(CHAINS):
                if (name, chain) not in owner:
                    errors.append(f"chain {chain} of block {bare(name)} is on no top chain")
    if any(master in known for master, _ in module.instances.values()):
        for chain in chains:
            if chain is None:
                continue
            order = [element["block"] for element in chain["elements"] if "block" in element]
            if expect_blocks and order != list(expect_blocks):
                errors.append(f"chain {chain['chain']}: passes {', '.join(order) or 'no block'}, "
                              f"not {', '.join(expect_blocks)}")
            seen_flop = False
            for element in chain["elements"]:
                if "block" not in element:
                    seen_flop = True
                elif seen_flop:
                    errors.append(f"chain {chain['chain']}: block {element['block']} follows a top flop")
                    break

    digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()
    description = {"design": module.name, "netlist": str(netlist), "sha256": digest,
                   "flops": sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master)),
                   "chains": chains}
    return description, errors


def plusargs(description):
    words = []
    for chain in description["chains"]:
        words.append(f"+scan_length_{chain['chain']}={chain['length']}")
        words.append(f"+scan_inverted_{chain['chain']}={int(chain['inverted'])}")
    return "\n".join(words) + "\n"


# SIMULATION REPORT
RESULT = re.compile(r"scan chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+)$")
DONE = re.compile(r"scan shift done cycles (\d+)$")
MISMATCH = re.compile(r"scan mismatch chain (\d+) cycle (\d+) expected (\S+) got (\S+)$")


def judge(description, log_text, status=0, seconds=None):
    """Return (report lines, passed) for a simulation log against the description."""
    results = {}
    mismatches = {}
    cycles = None
    for line in log_text.splitlines():
        line = line.strip()
        match = RESULT.search(line)
        if match:
            numbers = [int(group) for group in match.groups()]
            results[numbers[0]] = numbers[1:]
            continue
        match = MISMATCH.search(line)
        if match:
            mismatches.setdefault(int(match.group(1)), []).append(line[match.start():])
            continue
        match = DONE.search(line)
        if match:
            cycles = int(match.group(1))

    lines = [f"design {description['design']}", f"netlist {description['netlist']}",
             f"sha256 {description['sha256']}", f"flops {description['flops']}"]
    if seconds is not None:
        lines.append(f"simulation {seconds} s")
    passed = True
    if status != 0:
        lines.append(f"simulator exited {status}")
        passed = False
    if cycles is None:
        lines.append("simulation did not finish: no closing line in the log")
        passed = False
    longest = max(chain["length"] for chain in description["chains"])
    for chain in description["chains"]:
        index = chain["chain"]
        verdict = "PASS"
        notes = []
        found = results.get(index)
        if found is None:
            verdict, notes = "FAIL", ["no result in the log"]
        else:
            length, inverted, checked, wrong = found
            if length != chain["length"] or inverted != int(chain["inverted"]):
                verdict = "FAIL"
                notes.append(f"simulated as length {length} inverted {inverted}")
            if cycles is None or checked != cycles - chain["length"] + 1 or cycles < 3 * longest:
                verdict = "FAIL"
                notes.append(f"only {checked} cycles checked")
            if wrong:
                verdict = "FAIL"
                notes.append(f"{wrong} mismatches")
        if verdict != "PASS":
            passed = False
        line = f"{verdict}  chain {index} length {chain['length']} inverted {int(chain['inverted'])}"
        if found is not None:
            line += f" checked {found[2]}"
        lines.append(line + ("  " + ", ".join(notes) if notes else ""))
        lines += ["      " + text for text in mismatches.get(index, [])[:5]]
    total_passed = sum(1 for line in lines if line.startswith("PASS"))
    lines.append(f"{total_passed} of {CHAINS} chains pass")
    return lines, passed


# CELL MODELS
def write_cells(kit, out, files):
    """Write the kit's models once for each threshold voltage that the netlists use."""
    text = []
    for name in files:
        source = (Path(kit) / name).read_text()
        for vt in ("R", "L", "SL"):
            text.append(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    Path(out).write_text("\n".join(text))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("describe", help="trace the chains of a netlist into a description")
    trace.add_argument("netlist")
    trace.add_argument("--top")
    trace.add_argument("--block", action="append", default=[], help="description of an instantiated level")
    trace.add_argument("--order", default="", help="blocks each chain must pass, in order, comma-separated")
    trace.add_argument("--out", required=True)
    trace.add_argument("--plusargs")

    report = commands.add_parser("report", help="judge a simulation log against a description")
    report.add_argument("description")
    report.add_argument("log")
    report.add_argument("--status", type=int, default=0, help="the simulator's exit code")
    report.add_argument("--seconds", type=int)
    report.add_argument("--out", required=True)

    cells = commands.add_parser("cells", help="write the cell models for every threshold voltage")
    cells.add_argument("kit")
    cells.add_argument("files", nargs="+")
    cells.add_argument("--out", required=True)

    args = parser.parse_args(argv)

    if args.command == "cells":
        try:
            write_cells(args.kit, args.out, args.files)
        except OSError as error:
            print(f"FAIL  no cell models: {error}")
            return 1
        return 0

    if args.command == "describe":
        for stale in (args.out, args.plusargs):
            if stale:
                Path(stale).unlink(missing_ok=True)
        blocks = [json.loads(Path(path).read_text()) for path in args.block]
        order = [name for name in args.order.split(",") if name]
        try:
            description, errors = describe(args.netlist, args.top, blocks, order)
        except (NetlistError, OSError, ValueError) as error:
            print(f"FAIL  {args.netlist}: {error}")
            return 1
        for error in errors[:SHOWN]:
            print(f"FAIL  {error}")
        if len(errors) > SHOWN:
            print(f"FAIL  and {len(errors) - SHOWN} more")
        if errors:
            print(f"{description['design']}: {len(errors)} scan chain faults")
            return 1
        Path(args.out).write_text(json.dumps(description, indent=1) + "\n")
        if args.plusargs:
            Path(args.plusargs).write_text(plusargs(description))
        for chain in description["chains"]:
            print(f"{description['design']} chain {chain['chain']}: {chain['length']} flops, "
                  f"inverted {int(chain['inverted'])}, {chain['path_cells']} buffers and inverters between")
        return 0

    Path(args.out).unlink(missing_ok=True)
    try:
        description = json.loads(Path(args.description).read_text())
        log_text = Path(args.log).read_text(errors="replace")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    lines, passed = judge(description, log_text, args.status, args.seconds)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
