#!/usr/bin/env python3

import argparse
import hashlib
import shutil
import sys
from pathlib import Path, PurePosixPath

from flat_budget import ReportError, parse_extraction

CHUNK = 1 << 20


def parse_view(text):
    """A view is DEST=SOURCE, or DEST=SOURCE+SOURCE+... for files joined in order."""
    dest, equals, sources = text.partition("=")
    path = PurePosixPath(dest)
    if not equals or not dest or not sources or path.is_absolute() or ".." in path.parts:
        raise argparse.ArgumentTypeError(f"not a view: {text}")
    return dest, [Path(source) for source in sources.split("+")]


def source_fault(source):
    if not source.is_file():
        return "no such file"
    if source.stat().st_size == 0:
        return "empty"
    return None


def copy_view(sources, dest):
    dest.parent.mkdir(parents=True, exist_ok=True)
    with dest.open("wb") as out:
        for source in sources:
            with source.open("rb") as data:
                shutil.copyfileobj(data, out, CHUNK)
                data.seek(-1, 2)
                last = data.read(1)
            # A netlist that ends without a newline would run into the next
            # module's header.
            if len(sources) > 1 and last != b"\n":
                out.write(b"\n")


def extraction_faults(paths):
    """Every corner's parasitics of a level must come from one layout."""
    found = []
    levels = {}
    for path in paths:
        try:
            facts = parse_extraction(path)
        except ReportError as error:
            found.append(f"FAIL  extraction: {error}")
            continue
        print(f"extraction {facts['level']} {facts['corner']}: {facts['nets']} nets, "
              f"{facts['layout_faults']} layout faults kept, from {facts['input']}")
        levels.setdefault(facts["level"], []).append(facts)
    for level, reports in sorted(levels.items()):
        layouts = {(facts["input"], facts["nets"]) for facts in reports}
        if len(layouts) > 1:
            sides = ", ".join(f"{facts['nets']} nets at {facts['corner']}" for facts in reports)
            found.append(f"FAIL  the parasitics of {level} come from more than one layout ({sides})")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        while block := data.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gather the hand-off views and write their manifest.")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--manifest", default="MANIFEST", help="manifest name in the hand-off folder")
    parser.add_argument("--extraction", action="append", default=[], type=Path,
                        help="extraction report of a SPEF view; may be repeated")
    parser.add_argument("--source", default="unknown", help="the commit that the views were built from")
    parser.add_argument("views", nargs="+", type=parse_view, metavar="DEST=SOURCE[+SOURCE]")
    args = parser.parse_args(argv)

    dests = [dest for dest, _ in args.views]
    repeated = sorted({dest for dest in dests if dests.count(dest) > 1})
    if repeated:
        print(f"FAIL  view named twice: {' '.join(repeated)}")
        return 1

    # CLEAR THE LAST HAND-OFF
    # Only the folders that views go into are cleared, so other work under
    # the hand-off folder (the extraction at TT) stays.
    manifest = args.out / args.manifest
    manifest.unlink(missing_ok=True)
    for folder in sorted({PurePosixPath(dest).parts[0] for dest in dests}):
        target = args.out / folder
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()

    # GATHER
    faults = 0
    for dest, sources in args.views:
        found = [(source, source_fault(source)) for source in sources]
        bad = [(source, fault) for source, fault in found if fault]
        if bad:
            for source, fault in bad:
                print(f"FAIL  missing view {dest}: {source} ({fault})")
            faults += 1
            continue
        copy_view(sources, args.out / dest)
        if (args.out / dest).stat().st_size == 0:
            print(f"FAIL  missing view {dest}: empty after the copy")
            faults += 1

    # PARASITICS
    # The flat run's extractions and the hand-off's own at TT are made at
    # different times, and a level rebuilt in between would pair one layout
    # with another's wires.
    mismatches = extraction_faults(args.extraction)
    for line in mismatches:
        print(line)

    if faults or mismatches:
        print(f"hand-off: {len(dests) - faults} of {len(dests)} views gathered, {faults} missing or empty, "
              f"{len(mismatches)} extraction fault(s), no manifest written")
        return 1

    # MANIFEST
    rows = []
    for dest in sorted(dests):
        path = args.out / dest
        rows.append(f"{dest}\t{path.stat().st_size}\t{sha256(path)}")
    manifest.write_text(f"# source {args.source}\nfile\tbytes\tsha256\n" + "\n".join(rows) + "\n")
    total = sum((args.out / dest).stat().st_size for dest in dests)
    print(f"PASS  hand-off: {len(dests)} views, {total} bytes in {args.out}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
