import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from lef_cells import read_lef_cells  # noqa: E402

platform = os.environ["FLOW_PLATFORM"]
frozen_def, eco_def, banned_file = sys.argv[1:4]
area_share = 0.04

# cell sizes and macro masters from the kit's LEF
areas, blocks = read_lef_cells(os.path.join(platform, "lef", "*.lef"))


def read_def(path):
    layout = {"components": {}, "pins": {}, "die": None}
    section = None
    pin = None
    component_line = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
    with open(path) as layout_file:
        for line in layout_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                layout["die"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = component_line.match(line.strip())
                if match:
                    name, master, _, x, y, orient = match.groups()
                    layout["components"][name] = (master, x, y, orient)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    layout["pins"][pin] = []
                if pin:
                    layout["pins"][pin].append(" ".join(words))
    return layout


def cell_area(layout):
    return sum(
        areas[master]
        for master, *_ in layout["components"].values()
        if master in areas and master not in blocks and not master.startswith(("TAPCELL", "FILLER"))
    )


frozen = read_def(frozen_def)
eco = read_def(eco_def)
with open(banned_file) as names:
    banned = set(names.read().split())
failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    failures += 0 if ok else 1


if not eco["components"] or not frozen["components"] or not banned:
    sys.exit(f"nothing read from {frozen_def}, {eco_def} or {banned_file}")

# no banned instance left
left = sorted(name for name, (master, *_) in eco["components"].items() if master in banned)
verdict("banned", not left, f"{len(left)} banned instances" + (f", first {left[0]}" if left else ""))

# macros at their frozen places
macros = {name: place for name, place in frozen["components"].items() if place[0] in blocks}
moved = sorted(name for name, place in macros.items() if eco["components"].get(name) != place)
verdict("macros", macros and not moved, f"{len(macros)} macros, {len(moved)} moved or changed" + (f", first {moved[0]}" if moved else ""))

# pins and outline
moved_pins = sorted(name for name, lines in frozen["pins"].items() if eco["pins"].get(name) != lines)
added_pins = sorted(set(eco["pins"]) - set(frozen["pins"]))
ok = frozen["die"] == eco["die"] and not moved_pins and not added_pins
verdict("pins", ok, f"die {eco['die']}, {len(frozen['pins'])} pins, {len(moved_pins)} moved, {len(added_pins)} added"
        + (f", first {(moved_pins + added_pins)[0]}" if moved_pins or added_pins else ""))

# cell area added by the ECO
frozen_area = cell_area(frozen)
added = cell_area(eco) - frozen_area
verdict("area", added <= area_share * frozen_area,
        f"{added:.1f} um2 added to {frozen_area:.1f} um2, {100 * added / frozen_area:.2f}% (at most {100 * area_share:g}%)")

sys.exit(1 if failures else 0)
