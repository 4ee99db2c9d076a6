#!/usr/bin/env python3
"""Writes a copy of one RTL file with one line replaced, as a fault list names it, and prints the design's file list
with the copy in place of the original. It fails when the fault is not listed or its line is not found exactly once,
so that a self-test never runs a copy that lacks its fault."""

import argparse
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", help="TOML fault list with [[fault]] tables: name, file, old, new")
    parser.add_argument("name", help="the fault to apply")
    parser.add_argument("folder", help="folder for the faulty copy")
    parser.add_argument("files", nargs="+", help="the design's files, in order")
    args = parser.parse_args()

    with open(args.faults, "rb") as stream:
        faults = [f for f in tomllib.load(stream).get("fault", []) if f.get("name") == args.name]
    if len(faults) != 1:
        sys.exit(f"apply_fault: {len(faults)} faults named {args.name} in {args.faults}")
    fault = faults[0]
    if fault["file"] not in args.files:
        sys.exit(f"apply_fault: {fault['file']} is not a design file")

    lines = pathlib.Path(fault["file"]).read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == fault["old"].strip()]
    if len(hits) != 1:
        sys.exit(f"apply_fault: the line of {args.name} occurs {len(hits)} times in {fault['file']}")
    line = lines[hits[0]]
    indent = line[: len(line) - len(line.lstrip())]
    lines[hits[0]] = indent + fault["new"].strip() + "\n"

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / pathlib.Path(fault["file"]).name
    copy.write_text("".join(lines))
    print(f"{args.name}: {fault['file']} line {hits[0] + 1} replaced in {copy}", file=sys.stderr)
    print(" ".join(str(copy) if f == fault["file"] else f for f in args.files))


if __name__ == "__main__":
    main()
