#!/usr/bin/env python3
"""The worst setup paths of the sign-off command's path reports, with the delay cells that each carries.

A report for the run records, not a check. Usage:

    signoff_paths.py COUNT REPORT [REPORT ...]

Each REPORT is a setup path report of one mode and corner (timing/MODE/CORNER/setup.rpt in the sign-off
command's output folder). The COUNT worst paths over all of them, one an endpoint, are printed with the cells
of their data path; a cell is a delay cell by the rule of the flow settings (delay_cell_masters and
delay_cell_names, read from them). A report without a path, a path without a slack line, or settings without the
rule stop the script with an error.
"""
import fnmatch
import os
import re
import sys

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

# A point of the path. A driver pin's line carries the net's fanout and load ahead of slew, delay and time.
POINT = re.compile(r"^\s*(\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")


def delay_cell_rule():
    text = open(SETTINGS).read()
    rule = []
    for name in ("delay_cell_masters", "delay_cell_names"):
        match = re.search(r"^set " + name + r" \{([^}]*)\}", text, re.M)
        if not match:
            sys.exit(f"error: no {name} in {SETTINGS}")
        rule.append(match.group(1).split())
    return rule


MASTERS, NAMES = delay_cell_rule()


def is_delay_cell(instance, master):
    return any(fnmatch.fnmatch(master, p) for p in MASTERS) or any(fnmatch.fnmatch(instance, p) for p in NAMES)


def paths_of(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"error: no path in {report}")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next((l.split()[1] for l in lines if l.startswith("Endpoint: ")), None)
        slack = next((float(l.split()[0]) for l in lines if l.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if end is None or slack is None:
            sys.exit(f"error: a path without an endpoint or slack in {report}")
        # The data path starts after the external delay or at the start instance's first pin, and ends at the
        # arrival line; each driver pin on it stands for its cell.
        cells = []
        in_data = False
        for line in lines:
            if "data arrival time" in line:
                break
            if "external delay" in line or "clock network delay" in line:
                in_data = True
                continue
            match = POINT.match(line)
            if not match:
                continue
            driver, delay, pin, master = match.groups()
            if "/" not in pin:
                continue
            instance = pin.rsplit("/", 1)[0]
            if instance == start:
                in_data = True
            if in_data and driver:
                cells.append((instance, master, float(delay) * 1000.0, is_delay_cell(instance, master)))
        yield slack * 1000.0, start, end, cells


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    count = int(sys.argv[1])
    found = {}
    for report in sys.argv[2:]:
        for slack, start, end, cells in paths_of(report):
            if end not in found or slack < found[end][0]:
                found[end] = (slack, start, cells, report)
    for rank, (end, (slack, start, cells, report)) in enumerate(sorted(found.items(), key=lambda item: item[1][0])[:count], 1):
        print(f"PATH {rank} slack {slack:.1f} ps from {start} to {end} ({report})")
        carried = [delay for _, _, delay, marked in cells if marked]
        for instance, master, delay, marked in cells:
            print(f"  {'DELAY_CELL' if marked else 'CELL'} {instance} {master} {delay:.1f}")
        print(f"  CARRIES {len(carried)} delay cells, {sum(carried):.1f} ps, over {len(cells)} cells")


if __name__ == "__main__":
    main()
