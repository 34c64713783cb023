#!/usr/bin/env python3
# Routed databases of a release, checked against the release notes

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

ROW = re.compile(r"^``(\w+)``\s+(final\.(?:def|odb))\s+([\d,]+)\s+([0-9a-f]{64})\s*$")


def read_table(notes, title):
    """Rows of the checksum table under TITLE as {(revision, file): (bytes, sha256)}."""
    lines = Path(notes).read_text().splitlines()
    try:
        start = lines.index(title)
    except ValueError:
        raise SystemExit(f"FAIL {notes} has no section '{title}'")
    rows = {}
    for line in lines[start + 2:]:
        if line and set(line) <= {"-"} and rows:
            break
        match = ROW.match(line)
        if match:
            rows[(match.group(1), match.group(2))] = (int(match.group(3).replace(",", "")), match.group(4))
    if not rows:
        raise SystemExit(f"FAIL section '{title}' of {notes} lists no database")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True, help="layout folder of the release build")
    parser.add_argument("--archive", required=True, help="folder that takes the checked copies")
    parser.add_argument("--also", action="append", default=[], help="other files copied unchecked")
    args = parser.parse_args()

    rows = read_table(args.notes, args.title)
    names = [name for (revision, name) in rows if revision == args.revision]
    if sorted(names) != ["final.def", "final.odb"]:
        raise SystemExit(f"FAIL the notes list {names} for {args.revision}, expected final.def and final.odb")
    archive = Path(args.archive)
    archive.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in sorted(names):
        source = Path(args.layout) / name
        if not source.exists():
            raise SystemExit(f"FAIL {source} is missing")
        size, expected = rows[(args.revision, name)]
        found = sha256(source)
        actual = source.stat().st_size
        if found != expected or actual != size:
            print(f"FAIL {args.revision} {name}: {actual} bytes, {found}, the notes give {size} bytes, {expected}")
            failed += 1
            continue
        print(f"PASS {args.revision} {name}: {size} bytes, {found}")
        shutil.copyfile(source, archive / name)
    for name in args.also:
        shutil.copyfile(Path(args.layout) / name, archive / name)
    if failed:
        print("ARCHIVE FAIL")
        sys.exit(1)
    print(f"ARCHIVE PASS {args.revision}")


if __name__ == "__main__":
    main()
