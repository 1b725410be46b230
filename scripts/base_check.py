#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(?P<level>[a-z]+)\s+(?P<digest>[0-9a-f]{64})$")


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        expected[match["level"]] = match["digest"]
    if not expected:
        raise ValueError(f"{path}: no level listed")
    return expected


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compares each level's routed DEF with the base release's.")
    parser.add_argument("expected", help="file of 'LEVEL SHA256' lines")
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()

    try:
        expected = read_expected(args.expected)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    given = dict(item.split("=", 1) for item in args.defs if "=" in item)
    status = 0
    for item in args.defs:
        if "=" not in item:
            print(f"FAIL  argument '{item}' is not LEVEL=DEF")
            status = 1
    for level in sorted(set(expected) | set(given)):
        if level not in given:
            print(f"FAIL  {level}: no DEF given")
            status = 1
            continue
        if level not in expected:
            print(f"FAIL  {level}: no base digest in {args.expected}")
            status = 1
            continue
        try:
            found = digest(given[level])
        except OSError as error:
            print(f"FAIL  {level}: {error}")
            status = 1
            continue
        if found != expected[level]:
            print(f"FAIL  {level}: {given[level]} has SHA-256 {found}, the base has {expected[level]}")
            status = 1
        else:
            print(f"PASS  {level}: {given[level]} is the base ({found[:12]})")
    return status


if __name__ == "__main__":
    sys.exit(main())
