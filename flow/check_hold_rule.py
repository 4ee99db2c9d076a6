# usage: check_hold_rule.py PENDING LOG [LOG ...]
# A cell is listed in PENDING by a row keyed PREFIX:hold_rule:MODE/CELL, as the layout check's items are.

import re
import sys
from collections import Counter

from check_layout import listed, pending_items, section


def number(text):
    return None if text == "none" else float(text)


def judge(log, pending):
    with open(log) as stream:
        lines = stream.read().splitlines()
    mode = None
    floor = None
    total = None
    for line in lines:
        if line.startswith("SLACK "):
            mode = line.split()[1].split("/")[1]
        elif line.startswith("FLOOR "):
            floor = float(line.split()[1])
        elif line.startswith("CELLS "):
            total = int(line.split()[1])
    cells = section(lines, "cells")
    ends = section(lines, "ends")
    name = f"hold_rule/{mode}"
    if mode is None or floor is None or total is None or cells is None or ends is None:
        print(f"FAIL {name}: {log} is incomplete (a section, the floor or the slack lines are missing)")
        return 1

    pattern = re.compile(r"^CELL (\S+) (\S+) setup (\S+) setup_delay (\S+) hold (\S+) hold_delay (\S+)$")
    rows = []
    for line in cells:
        match = pattern.match(line)
        if not match:
            print(f"FAIL {name}: unparsed line in {log}: {line}")
            return 1
        cell, master, setup, setup_delay, hold, hold_delay = match.groups()
        rows.append((cell, master, number(setup), float(setup_delay), number(hold), float(hold_delay)))
    if len(rows) != total:
        print(f"FAIL {name}: {len(rows)} cell lines for {total} delay cells")
        return 1

    origins = Counter(re.sub(r"\d+$", "", row[0]) for row in rows)
    under = [row for row in rows if row[2] is not None and row[2] < floor]
    unneeded = [row for row in rows if row[4] is not None and row[4] - row[5] >= 0.0]
    untimed = [row for row in rows if row[2] is None and row[4] is None]
    print(f"INFO {name}: {total} delay cells ({', '.join(f'{origin} {count}' for origin, count in origins.most_common())})")
    print(f"INFO {name}: {len(untimed)} on no timed path, {len(unneeded)} without which, each taken alone, hold at FF would stay at or above 0")
    print(f"INFO {name}: {len(under)} on paths under {floor:.0f} ps of setup at SS, with {sum(row[3] for row in under):.1f} ps of their own delay there")
    print(f"INFO {name}: {len(ends)} ends under {floor:.0f} ps of setup at SS, "
          f"{sum(1 for line in ends if not line.rstrip().endswith(' cells'))} of them with delay cells on their worst path")
    for row in sorted(under, key=lambda row: row[2]):
        needed = "needed" if row[4] is not None and row[4] - row[5] < 0.0 else "not needed"
        print(f"INFO {name}: {row[0]} {row[1]} setup {row[2]:.1f} ps, own delay {row[3]:.1f} ps at SS, {needed} for hold")

    failures = 0
    for row in under:
        on_list = listed(pending, "hold_rule", f"{mode}/{row[0]}")
        if on_list:
            print(f"PASS {name}/{row[0]}: setup {row[2]:.1f} ps through it (listed as pending)")
        else:
            print(f"FAIL {name}/{row[0]}: setup {row[2]:.1f} ps through it, under the floor of {floor:.0f} ps")
            failures += 1
    if failures == 0:
        print(f"PASS {name}: no delay cell on a path under {floor:.0f} ps of setup at SS")
    return failures


def main():
    pending_path, *logs = sys.argv[1:]
    if not logs:
        print("FAIL hold_rule: no log given")
        return 1
    pending = pending_items(pending_path)
    failures = sum(judge(log, pending) for log in logs)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
