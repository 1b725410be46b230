#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
RESULT = re.compile(r"^(PASS|FAIL)\s+(\S+)")
# Comments, blank lines and bare declarations carry no logic to mutate.
NO_LOGIC = re.compile(r"^\s*(//.*)?$|^\s*(logic|wire|reg)\b[^=;]*;\s*(//.*)?$")


class ListError(Exception):
    pass


@dataclass
class Mutant:
    path: str
    original: str
    replacement: str
    name: str
    line: int


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ListError(f"{path}:{number}: not FILE, ORIGINAL, REPLACEMENT and NAME between tabs: '{line}'")
        mutant = Mutant(*fields, number)
        if mutant.original == mutant.replacement:
            raise ListError(f"{path}:{number}: {mutant.name} replaces its text with the same text")
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", mutant.name):
            raise ListError(f"{path}:{number}: name '{mutant.name}' is not one word")
        mutants.append(mutant)
    names = [mutant.name for mutant in mutants]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ListError(f"{path}: {', '.join(twice)} listed twice")
    if not mutants:
        raise ListError(f"{path}: no mutant listed")
    return mutants


def changed_lines(patch, prefix="rtl/"):
    changed = {}
    current = None
    old_left = new_left = 0
    number = 0
    for line in Path(patch).read_text().splitlines():
        if line.startswith("\\"):
            continue
        if old_left > 0 or new_left > 0:
            kind = line[:1] or " "
            if kind in "+ ":
                if kind == "+" and current:
                    changed[current][number] = line[1:]
                number += 1
                new_left -= 1
            if kind in "- ":
                old_left -= 1
            if kind not in "+- ":
                raise ListError(f"{patch}: cannot read hunk line '{line}'")
        elif line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            name = name[2:] if name.startswith("b/") else name
            current = name if name.startswith(prefix) else None
            if current:
                changed.setdefault(current, {})
        elif (match := HUNK.match(line)):
            old_left = int(match[2]) if match[2] is not None else 1
            new_left = int(match[4]) if match[4] is not None else 1
            number = int(match[3])
    return changed


def line_of(mutant, root):
    text = (root / mutant.path).read_text()
    return text.count("\n", 0, text.index(mutant.original)) + 1


def locate(mutant, root, changed):
    source = root / mutant.path
    if not source.is_file():
        return [f"{mutant.name}: no file {mutant.path}"]
    count = source.read_text().count(mutant.original)
    if count == 0:
        return [f"{mutant.name}: '{mutant.original}' does not match {mutant.path}"]
    if count > 1:
        return [f"{mutant.name}: '{mutant.original}' matches {count} places in {mutant.path}"]
    line = line_of(mutant, root)
    if line not in changed.get(mutant.path, {}):
        return [f"{mutant.name}: {mutant.path} line {line} is not a line that the patch changes"]
    return []


def unmutated_lines(mutants, root, changed):
    covered = {(mutant.path, line_of(mutant, root)) for mutant in mutants}
    return [(path, number, text) for path, lines in sorted(changed.items()) for number, text in sorted(lines.items())
            if not NO_LOGIC.match(text) and (path, number) not in covered]


def make_copy(root, paths, patch, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    ignore = shutil.ignore_patterns("build", "__pycache__", "*.pyc")
    for path in paths:
        source = root / path
        if source.is_dir():
            shutil.copytree(source, destination / path, ignore=ignore)
        elif source.is_file():
            (destination / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination / path)
        else:
            raise ListError(f"no {path} to copy from {root}")

    # Forward only and without fuzz: a tree that already holds the patch, or
    # has drifted from it, fails here rather than being turned back or bent.
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d",
               str(destination)]
    with open(patch) as stream:
        applied = subprocess.run(command, stdin=stream, capture_output=True, text=True)
    if applied.returncode != 0:
        raise ListError(f"{patch} does not apply: {(applied.stdout + applied.stderr).strip()}")


def apply(mutant, root):
    source = root / mutant.path
    source.write_text(source.read_text().replace(mutant.original, mutant.replacement, 1))


def run_bench(command, runs, root, log, timeout):
    try:
        result = subprocess.run(shlex.split(command) + list(runs), cwd=root, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"no verdict after {timeout} s\n")
        return "error", f"bench gave no verdict in {timeout} s"
    except OSError as error:
        log.write_text(f"{error}\n")
        return "error", f"bench did not start: {error}"
    output = result.stdout + result.stderr
    log.write_text(output)
    if "BUILD FAILED" in output:
        return "error", "bench did not build"
    results = {}
    for line in output.splitlines():
        if (match := RESULT.match(line)):
            results[match[2]] = match[1]
    missing = [run for run in runs if run not in results]
    if missing:
        return "error", f"no result for {', '.join(missing)} (exit {result.returncode})"
    failed = [run for run in runs if results[run] == "FAIL"]
    if failed and result.returncode != 0:
        return "fail", ", ".join(failed)
    if failed or result.returncode != 0:
        return "error", f"exit {result.returncode} with {len(failed)} runs failed"
    return "pass", ""


def main():
    parser = argparse.ArgumentParser(
        description="Runs the bench on each listed mutant of the lines that the patch changes in the RTL, each in "
                    "a fresh patched copy, and fails unless the unmutated copy passes and every mutant is killed.")
    parser.add_argument("runs", nargs="+", help="bench run names, as tests/bench.sh takes them")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mutants", required=True, help="lines of FILE, ORIGINAL, REPLACEMENT and NAME between tabs")
    parser.add_argument("--copy", required=True, help="paths of the tree that the patch applies to")
    parser.add_argument("--work", required=True, help="folder for the copies and the bench logs")
    parser.add_argument("--root", default=".", help="tree to copy from")
    parser.add_argument("--bench", default="tests/bench.sh", help="bench command, run from a copy's root")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one bench command")
    parser.add_argument("--list-only", action="store_true", help="check the list against the patched tree alone")
    parser.add_argument("--keep", action="store_true", help="keep each copy")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.monotonic()
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    logs = work / "logs"
    patch = Path(args.patch).resolve()
    paths = args.copy.split()

    # LIST AGAINST THE PATCHED TREE
    try:
        mutants = read_mutants(args.mutants)
        changed = changed_lines(patch)
        if not changed:
            raise ListError(f"{args.patch} changes no RTL")
        make_copy(root, paths, patch, work / "patched")
    except (OSError, ListError) as error:
        print(f"FAIL  {error}")
        return 1
    problems = [problem for mutant in mutants for problem in locate(mutant, work / "patched", changed)]
    if not problems:
        problems = [f"{path} line {number} has no mutant: {text.strip()}"
                    for path, number, text in unmutated_lines(mutants, work / "patched", changed)]
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"list: {len(mutants)} mutants on {sum(len(lines) for lines in changed.values())} changed lines")
    if args.list_only:
        return 0

    # UNMUTATED COPY
    logs.mkdir(parents=True, exist_ok=True)
    copy = work / "copy"
    began = time.monotonic()
    try:
        make_copy(root, paths, patch, copy)
    except (OSError, ListError) as error:
        print(f"FAIL  {error}")
        return 1
    verdict, detail = run_bench(args.bench, args.runs, copy, logs / "unmutated.log", args.timeout)
    seconds = time.monotonic() - began
    if verdict != "pass":
        print(f"FAIL  unmutated copy: {detail or 'runs failed'} ({seconds:.0f} s, {logs / 'unmutated.log'})")
        return 1
    print(f"PASS  unmutated copy ({seconds:.0f} s)")

    # MUTANTS
    counts = {"killed": 0, "survived": 0, "error": 0}
    for mutant in mutants:
        began = time.monotonic()
        copy = work / (f"copy_{mutant.name}" if args.keep else "copy")
        log = logs / f"{mutant.name}.log"
        try:
            make_copy(root, paths, patch, copy)
            apply(mutant, copy)
        except (OSError, ListError) as error:
            verdict, detail = "error", str(error)
        else:
            verdict, detail = run_bench(args.bench, args.runs, copy, log, args.timeout)
        seconds = time.monotonic() - began
        if verdict == "fail":
            counts["killed"] += 1
            print(f"KILLED    {mutant.name:34} {seconds:5.0f} s  {detail}")
        elif verdict == "pass":
            counts["survived"] += 1
            print(f"SURVIVED  {mutant.name:34} {seconds:5.0f} s  {mutant.path}: {mutant.replacement}")
        else:
            counts["error"] += 1
            print(f"ERROR     {mutant.name:34} {seconds:5.0f} s  {detail}, {log}")
    if not args.keep:
        shutil.rmtree(work / "copy", ignore_errors=True)

    total = time.monotonic() - start
    print(f"mutants: {counts['killed']} killed, {counts['survived']} survived, {counts['error']} without a verdict, "
          f"{total:.0f} s")
    ok = counts["killed"] == len(mutants)
    print("eco mutants: PASS" if ok else "eco mutants: FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
