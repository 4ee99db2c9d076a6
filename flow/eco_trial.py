import collections
import os
import re
import sys

from lef_cells import read_lef_cells

build = os.environ["FLOW_BUILD"]
platform = os.environ["FLOW_PLATFORM"]
def_file = os.path.join(build, "6_final.def")
report_file = os.path.join(build, "eco_trial.txt")
eco_share = 0.04

# cell sizes from the kit's LEF
areas, _ = read_lef_cells(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))

# instances of the routed design
counts = collections.Counter()
in_components = False
with open(def_file) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match.group(2)] += 1

# Fillers, taps and macros are no part of the frozen cell area.
cell_area = sum(
    areas[master] * count
    for master, count in counts.items()
    if master in areas and not master.startswith(("FILLER", "TAPCELL"))
)

name_pattern = re.compile(r"^(\w+?)(xp\d+|x\d+f?)_ASAP7_75t_(L|R|SL)$")


def parts(master):
    match = name_pattern.match(master)
    return match.groups() if match else (None, None, None)


def allowed(master):
    function, size, flavor = parts(master)
    if size == "xp33":
        return False
    return not (master.startswith("SDFH") and flavor == "SL")


# Each banned type goes to the smallest allowed size of its function in its own flavour. An SLVT scan
# flop goes to the LVT flop of the same drive.
rows = []
no_other_size = []
for master, count in sorted(counts.items()):
    function, size, flavor = parts(master)
    if function is None or allowed(master):
        continue
    if master.startswith("SDFH"):
        replacement = f"{function}{size}_ASAP7_75t_L"
        candidates = [replacement] if replacement in areas else []
    else:
        candidates = [
            other
            for other in areas
            if parts(other)[0] == function and parts(other)[2] == flavor and allowed(other)
        ]
    if not candidates:
        no_other_size.append((master, count, areas.get(master, 0.0)))
        continue
    replacement = min(candidates, key=lambda other: (areas[other], other))
    added = (areas[replacement] - areas[master]) * count
    rows.append((master, count, replacement, added))

swap_area = sum(row[3] for row in rows)
limit = eco_share * cell_area
lines = [f"frozen cell area {cell_area:.1f} um2, ECO limit {limit:.1f} um2 ({100 * eco_share:.0f}%)", ""]
lines.append(f"{'type':28} {'count':>7}  {'replacement':28} {'added um2':>10}")
for master, count, replacement, added in rows:
    lines.append(f"{master:28} {count:7d}  {replacement:28} {added:10.2f}")
lines.append(f"{'swapped by size or flavour':28} {sum(row[1] for row in rows):7d}  {'':28} {swap_area:10.2f}")
lines.append("")
lines.append("types with no other size (resynthesis of their cones)")
lines.append(f"{'type':28} {'count':>7}  {'own area um2':>12}")
for master, count, area in no_other_size:
    lines.append(f"{master:28} {count:7d}  {area * count:12.2f}")
lines.append(f"{'no other size':28} {sum(row[1] for row in no_other_size):7d}  {sum(row[1] * row[2] for row in no_other_size):12.2f}")
slvt_flops = sum(count for master, count in counts.items() if master.startswith("SDFH") and parts(master)[2] == "SL")
lines.append("")
lines.append(f"SLVT scan flops (SDFH*_SL) {slvt_flops}")
lines.append("")
lines.append(f"swaps add {swap_area:.1f} um2, {100 * swap_area / cell_area:.2f}% of the frozen cell area")

with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if not counts:
    sys.exit(f"no components read from {def_file}")
