#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

if __package__:
    from . import mcr_model as mcr
else:
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import mcr_model as mcr

# LOG LINE FORMATS
DECIMAL = r"(\d+)"
HEX8 = r"([0-9a-fA-F]{8})"
HEX16 = r"([0-9a-fA-F]{16})"

FORMATS = {
    "BEAT": (rf"{DECIMAL} ([01]) {HEX16}", "ddx"),
    "CNT": (rf"{DECIMAL} {DECIMAL} {HEX8}", "ddx"),
    "RSP": (rf"{DECIMAL} {HEX16}", "dx"),
    "DESC": (rf"{DECIMAL} ([0-3]) {DECIMAL} {HEX8}", "dddx"),
    "EMPTY": (rf"{DECIMAL} ([0-3]) {DECIMAL}", "ddd"),
    "RESET": (DECIMAL, "d"),
    "IDLE": (DECIMAL, "d"),
}
PATTERNS = {kind: re.compile(pattern) for kind, (pattern, _) in FORMATS.items()}

# outputs of a cycle depend only on earlier inputs, so they are replayed first
ORDER = {"CNT": 0, "RSP": 0, "DESC": 0, "EMPTY": 0, "RESET": 1, "IDLE": 2, "BEAT": 3}

# cycles after the first reset cycle, from the reset table
LAST_OLD_COUNT = 1
LAST_OLD_RESPONSE = 1
LAST_OLD_EGRESS = mcr.EGRESS_LATENCY
LAST_LOW_READY = mcr.RESET_CYCLES - 1 + mcr.INIT_CYCLES
LAST_IGNORED_EGRESS = LAST_LOW_READY + mcr.EGRESS_LATENCY


class LogError(Exception):
    pass


@dataclass(frozen=True)
class Event:
    kind: str
    cycle: int
    fields: tuple
    line: int


def parse_line(text, number):
    """Return the event of a LOG line, None for any other line, or raise LogError."""
    text = text.rstrip("\r\n")
    if not text.lstrip().startswith("LOG"):
        return None
    tokens = text.split(None, 2)
    if len(tokens) < 3 or tokens[0] != "LOG" or tokens[1] not in FORMATS:
        raise LogError(f"line {number}: unparsed LOG line: {text!r}")
    kind, rest = tokens[1], tokens[2].strip()
    match = PATTERNS[kind].fullmatch(" ".join(rest.split()))
    if not match:
        raise LogError(f"line {number}: unparsed LOG {kind} line: {text!r}")
    fields = tuple(int(value, 16 if radix == "x" else 10)
                   for value, radix in zip(match.groups(), FORMATS[kind][1]))
    if kind == "CNT" and fields[1] > mcr.SLICE_PORTS * mcr.SLICES:
        raise LogError(f"line {number}: count {fields[1]} out of range: {text!r}")
    if kind in ("DESC", "EMPTY") and fields[2] >= mcr.SLICE_PORTS:
        raise LogError(f"line {number}: local port {fields[2]} out of range: {text!r}")
    return Event(kind, fields[0], fields[1:], number)


def parse(lines):
    events, errors = [], []
    for number, text in enumerate(lines, 1):
        try:
            event = parse_line(text, number)
        except LogError as error:
            errors.append(str(error))
            continue
        if event:
            events.append(event)
    events.sort(key=lambda event: (event.cycle, ORDER[event.kind]))
    return events, errors


class Replay:
    def __init__(self, lanes=mcr.LANES, report=print, max_reported=20):
        self.lanes = lanes
        self.model = mcr.Replicator(lanes)
        self.previous = None  # model before the last reset, still draining
        self.reset_cycle = None
        self.idle_cycle = None
        self.last_count_cycle = None
        self.report = report
        self.max_reported = max_reported
        self.errors = []
        self.notes = []
        self.tally = Counter()

    def error(self, event, message):
        text = f"line {event.line} (cycle {event.cycle}): {message}" if event else message
        self.errors.append(text)
        if len(self.errors) <= self.max_reported:
            self.report(f"MISMATCH {text}")

    def note(self, text):
        self.notes.append(text)

    # DISPATCH

    def run(self, events):
        for event in events:
            self.feed(event)
        self.finish()
        return not self.errors

    def feed(self, event):
        self.tally[event.kind] += 1
        self._retire(event.cycle)
        getattr(self, "_" + event.kind.lower())(event, *event.fields)

    def _since_reset(self, cycle):
        return None if self.reset_cycle is None else cycle - self.reset_cycle

    def _retire(self, cycle):
        if self.previous is None or self._since_reset(cycle) <= LAST_OLD_EGRESS:
            return
        old = self.previous
        self.previous = None
        discarded = (len(old.counts), len(old.responses), old.queued())
        if any(discarded):
            self.note(f"reset at cycle {self.reset_cycle} discarded {discarded[0]} counts, "
                      f"{discarded[1]} response beats and {discarded[2]} queued copies")

    def _owner(self, cycle, last_old_cycle):
        if self.previous is not None and self._since_reset(cycle) <= last_old_cycle:
            return self.previous
        return self.model

    # JOB STREAM

    def _beat(self, event, sop, data):
        since = self._since_reset(event.cycle)
        if since == 0:
            self.tally["beats discarded by reset"] += 1
            return
        if since is not None and 0 < since <= LAST_LOW_READY:
            self.error(event, f"beat accepted {since} cycles after reset, while job_ready must be low")
            return
        decoded = self.model.beat(sop, data)
        self.tally["beats dropped"] += decoded.drop_beats
        self.tally["packets dropped"] += decoded.drop_packets
        for packet in decoded.packets:
            self.tally[type(packet).__name__] += 1

    # COPY COUNTS

    def _cnt(self, event, count, desc):
        if event.cycle == self.last_count_cycle:
            self.error(event, "second count in one cycle")
        self.last_count_cycle = event.cycle
        expected = self._owner(event.cycle, LAST_OLD_COUNT).take_count()
        if expected is None:
            self.error(event, f"count {count} desc {desc:08x} with no job owed a count")
        elif expected != (count, desc):
            self.error(event, f"count {count} desc {desc:08x}, expected count {expected[0]} "
                              f"desc {expected[1]:08x}")
        else:
            self.tally["counts checked"] += 1

    # RESPONSES

    def _rsp(self, event, data):
        expected = self._owner(event.cycle, LAST_OLD_RESPONSE).take_response()
        if expected is None:
            self.error(event, f"response beat {data:016x} with no read owed a response")
            return
        if not expected.matches(data):
            self.error(event, f"response beat {data:016x} for {expected.source}, expected "
                              f"{expected.value:016x} under mask {expected.mask:016x}")
            return
        self.tally["response beats exact" if expected.mask == mcr.MASK64 else
                   "response beats format only"] += 1

    # EGRESS

    def _egress_owner(self, event):
        since = self._since_reset(event.cycle)
        if since is not None and LAST_OLD_EGRESS < since <= LAST_IGNORED_EGRESS:
            self.error(event, f"egress answer {since} cycles after reset, "
                              f"for a request that must be ignored")
            return None
        return self._owner(event.cycle, LAST_OLD_EGRESS)

    def _desc(self, event, slice_index, port, desc):
        model = self._egress_owner(event)
        if model is None:
            return
        slice_model = model.slices[slice_index]
        head = slice_model.head(port)
        where = f"slice {slice_index} port {port}"
        if head is None:
            self.error(event, f"descriptor {desc:08x} on {where}, whose queue is empty in the model")
            slice_model.answer_empty(port)
        elif head == desc:
            slice_model.pull(port)
            self.tally["descriptors checked"] += 1
        elif desc in slice_model.queues[port]:
            position = list(slice_model.queues[port]).index(desc)
            self.error(event, f"descriptor {desc:08x} on {where} out of order, expected {head:08x} "
                              f"first, with {desc:08x} queued {position} behind it")
            slice_model.remove(port, desc)
        else:
            self.error(event, f"descriptor {desc:08x} on {where} was never queued, expected {head:08x}")
            slice_model.pull(port)

    def _empty(self, event, slice_index, port):
        model = self._egress_owner(event)
        if model is None:
            return
        slice_model = model.slices[slice_index]
        head = slice_model.head(port)
        request = event.cycle - mcr.EGRESS_LATENCY
        quiet = model is self.model and model.settled and self.idle_cycle is not None \
            and request >= self.idle_cycle
        if head is not None and quiet:
            self.error(event, f"empty answer on slice {slice_index} port {port} at idle, "
                              f"expected {head:08x}")
        slice_model.answer_empty(port)
        self.tally["empty answers"] += 1

    # RESET AND IDLE

    def _reset(self, event):
        self._retire(event.cycle + LAST_OLD_EGRESS + 1)
        self.previous = self.model
        self.model = mcr.Replicator(self.lanes)
        self.reset_cycle = event.cycle

    def _idle(self, event):
        self._owed(event, "at idle")
        self.model.idle()
        self.idle_cycle = event.cycle
        queued = self.model.queued()
        if queued:
            self.note(f"idle at cycle {event.cycle} with {queued} copies still queued")

    def _owed(self, event, when):
        counts, responses = self.model.counts, self.model.responses
        if counts:
            count, desc = counts[0]
            self.error(event, f"{len(counts)} counts owed {when}, the first count {count} "
                              f"desc {desc:08x}")
            counts.clear()
        if responses:
            self.error(event, f"{len(responses)} response beats owed {when}, the first for "
                              f"{responses[0].source}")
            responses.clear()

    def finish(self):
        if not self.tally:
            self.error(None, "no LOG lines in the log")
            return
        self._owed(None, "at the end of the log")
        queued = self.model.queued()
        if queued:
            self.note(f"log ends with {queued} copies still queued")

    # SUMMARY

    def summary(self):
        tally = self.tally
        lines = [
            f"LOG lines: {sum(tally[kind] for kind in FORMATS)} "
            f"({', '.join(f'{kind} {tally[kind]}' for kind in FORMATS)})",
            f"packets: {tally['Job']} jobs, {tally['TableWrite']} table writes, "
            f"{tally['TableRead']} table reads, {tally['RegisterWrite']} register writes, "
            f"{tally['RegisterRead']} register reads",
            f"decoder drops: {tally['beats dropped']} beats, {tally['packets dropped']} packets, "
            f"{tally['beats discarded by reset']} beats discarded by reset",
            f"checked: {tally['counts checked']} counts, {tally['descriptors checked']} descriptors, "
            f"{tally['empty answers']} empty answers, {tally['response beats exact']} exact and "
            f"{tally['response beats format only']} format-only response beats",
        ]
        lines += [f"note: {text}" for text in self.notes]
        if len(self.errors) > self.max_reported:
            lines.append(f"{len(self.errors) - self.max_reported} more mismatches not shown")
        lines.append(f"replay: {'PASS' if not self.errors else 'FAIL'} "
                     f"({len(self.errors)} mismatches)")
        return "\n".join(lines)


def check(lines, lanes=mcr.LANES, report=print, max_reported=20):
    events, parse_errors = parse(lines)
    replay = Replay(lanes, report, max_reported)
    for text in parse_errors:
        replay.error(None, text)
    replay.run(events)
    return replay


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a testbench transaction log against the model.")
    parser.add_argument("log", nargs="?", help="log file, standard input if absent")
    parser.add_argument("--lanes", type=int, default=mcr.LANES, help="LANES of the design under test")
    parser.add_argument("--max-reported", type=int, default=20, help="mismatches printed in full")
    args = parser.parse_args(argv)

    if args.log:
        with open(args.log, encoding="utf-8", errors="replace") as stream:
            lines = stream.readlines()
    else:
        lines = sys.stdin.readlines()

    replay = check(lines, args.lanes, max_reported=args.max_reported)
    print(replay.summary())
    return 0 if not replay.errors else 1


if __name__ == "__main__":
    sys.exit(main())
