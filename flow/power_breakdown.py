#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

FLOW = os.path.dirname(os.path.abspath(__file__))
TOLERANCE = 0.001

CLOCK_TREE = re.compile(r"^(clk|clkbuf)_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# output ports by the unit that drives them; scan_out is tied off
PORT_UNITS = [("pa_", "u_port_a"), ("pb_", "u_port_b"), ("be_", "u_log"), ("h", "u_ahb")]

KINDS = ["macro clock pins", "macro data pins", "macro leakage", "clock buffers", "clock gates", "registers",
         "delay cells", "other logic", "fill and tap"]
KIND_LABELS = ["mac clk", "mac data", "mac leak", "clk buf", "clk gate", "regs", "delay", "other"]
PARTS = ["internal", "switching", "leakage"]


def fail(message):
    sys.exit(f"error: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def delay_cell_rule():
    text = open(need(os.path.join(FLOW, "settings.tcl"))).read()
    rule = []
    for name in ("delay_cell_masters", "delay_cell_names"):
        match = re.search(r"^set " + name + r" \{([^}]*)\}", text, re.M)
        if not match:
            fail(f"no {name} in the flow settings")
        rule.append(match.group(1).split())
    return rule


def macro_mw(path):
    found = {}
    while path:
        settings = tomllib.load(open(need(path), "rb"))
        for master, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            found.setdefault(master, milliwatts)
        path = settings.get("include")
    return found


def liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attrs": {}, "children": []}
    stack = [root]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*);|(\w+)\s*\(([^)]*)\)\s*;?')
    for match in token.finditer(text):
        if match[1]:
            group = {"type": match[1], "name": match[2].strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match[3]:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match[4]:
            stack[-1]["attrs"][match[4]] = match[5].strip().strip('"')
        else:
            stack[-1]["attrs"][match[6]] = match[7].replace('"', "").replace("\\", "")
    return root


def children(group, *types):
    for child in group["children"]:
        if child["type"] in types:
            yield child
        if child["type"] in ("bus", "bundle"):
            yield from children(child, *types)


def unit_value(text, default):
    match = re.match(r"\s*([\d.]+)\s*([a-zA-Z]*)", text or default)
    scale = {"": 1, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    return float(match[1]) * scale[match[2][:-1].lower() if len(match[2]) > 1 else ""]


def macro_views(folder):
    """{macro master: {clock pin: joules an edge}}"""
    views = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        library = next(children(liberty(path), "library"), None)
        if library is None:
            fail(f"{path} holds no library")
        volts = unit_value(library["attrs"].get("voltage_unit"), "1V")
        capacitance = library["attrs"].get("capacitive_load_unit", "1,pf").replace(" ", "").split(",")
        farads = float(capacitance[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[1].lower()]
        for cell in children(library, "cell"):
            clocks = {}
            for pin in children(cell, "pin"):
                if pin["attrs"].get("clock") != "true":
                    continue
                values = [float(value) for power in children(pin, "internal_power")
                          for edge in children(power, "rise_power", "fall_power")
                          for value in edge["attrs"].get("values", "").replace(",", " ").split()]
                if not values:
                    fail(f"{path}: clock pin {cell['name']}.{pin['name']} has no internal power")
                clocks[pin["name"]] = sum(values) / len(values) * farads * volts * volts
            if not clocks:
                fail(f"{path}: {cell['name']} has no clock pin")
            views[cell["name"]] = clocks
    if not views:
        fail(f"no macro Liberty in {folder}/power")
    return views


def read_table(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: not the power table's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-12) + 1e-15:
                fail(f"{path}:{number}: {fields[0]}'s parts do not add up to its total")
            rows.append((fields[0], fields[1], watts[:3]))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path, wanted):
    rates = {}
    with open(need(path)) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                name, rate = match[1].replace("\\", ""), float(match[2])
                float(match[3])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if name in wanted:
                rates[name] = rate
    return rates


def read_fanout(path):
    fanout = collections.defaultdict(list)
    drivers = {}
    with open(need(path)) as netlist:
        for number, line in enumerate(netlist, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "F" and len(fields) >= 2:
                fanout[fields[1]].extend(fields[2:])
            elif fields[0] == "D" and len(fields) == 3:
                drivers.setdefault(fields[1], fields[2])
            else:
                fail(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    return fanout, drivers


def unit_of(name):
    if name.startswith("port:"):
        return next((unit for prefix, unit in PORT_UNITS if name[5:].startswith(prefix)), None)
    if not name.startswith("u_"):
        return None
    path = name.split(".")
    top = path[0]
    if top.startswith("u_bank["):
        return top
    if top.startswith("u_port_") and len(path) > 2:
        return f"{top}.{path[1]}"
    return top


def unit_label(unit):
    return "u_bank[0..15]" if unit.startswith("u_bank[") else unit


def walk(start, fanout):
    """The most frequent unit at the first depth where the cell's fanout reaches one."""
    seen = {start}
    frontier = [start]
    while frontier:
        reached = collections.Counter()
        following = []
        for name in frontier:
            for sink in fanout.get(name, ()):
                if sink in seen:
                    continue
                seen.add(sink)
                unit = unit_of(sink)
                if unit:
                    reached[unit] += 1
                elif not sink.startswith("port:"):
                    following.append(sink)
        if reached:
            best = max(reached.values())
            return min(unit for unit, count in reached.items() if count == best), len(reached) > 1
        frontier = following
    return None, False


def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def heading(title, columns):
    return f"{title:<26}" + "".join(f"{column:>10}" for column in columns)


def tabulate(label, count, watts):
    return f"  {label:<24}{count:>10}" + "".join(f"{value * 1e3:10.3f}" for value in watts)


def main():
    parser = argparse.ArgumentParser(description="power of one sign-off level by class, kind and unit")
    parser.add_argument("folder")
    parser.add_argument("fanout")
    parser.add_argument("--settings")
    parser.add_argument("--out")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")

    # inputs
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw: the power check did not run")
    rows = read_table(os.path.join(folder, "power", "instances.tsv"))
    views = macro_views(folder)
    specified = macro_mw(args.settings or os.path.join("signoff", f"{report['name']}.toml"))
    fanout, drivers = read_fanout(args.fanout)
    group_of = {}
    for line in open(need(os.path.join(folder, "power", "clocks.log"))):
        if match := re.match(r"^GROUP (\w+) (\S+)$", line):
            group_of[match[2]] = match[1]
    delay_masters, delay_names = delay_cell_rule()

    macros = {name: cell for name, cell, _ in rows if cell in views}
    clock_pins = {f"{name}.{pin}": (cell, energy) for name, cell in macros.items()
                  for pin, energy in views[cell].items()}
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"),
                          set(clock_pins) | {drivers[pin] for pin in clock_pins if pin in drivers})
    for pin in clock_pins:
        if pin not in rates and drivers.get(pin) in rates:
            rates[pin] = rates[drivers[pin]]
        if pin not in rates:
            fail(f"no activity for the macro clock pin {pin} nor for its driver")

    # The check adds power.macro_mw to each macro copy on top of the table, and leaves it out of internal,
    # switching and leakage. It is added here the same way, or the total would miss report.json's by 70 mW.
    extra = {name: specified.get(cell, 0.0) / 1e3 for name, cell in macros.items()}

    # class, as the sign-off check sums it
    lines = []
    out = lines.append
    parts = [sum(row[2][k] for row in rows) for k in range(3)]
    table_total = sum(parts)
    total = table_total + sum(extra.values())
    classes = collections.defaultdict(float)
    for name, cell, watts in rows:
        group = "macro" if name in macros else group_of.get(name, "combinational")
        classes[group] += sum(watts) + extra.get(name, 0.0)
    out(f"power of {report['name']} from {folder}")
    out("")
    out(heading("by class, mW", ["summed", "report", "diff"]))
    for label, watts, key in [*zip(PARTS, parts, [f"{part}_power_mw" for part in PARTS]),
                              ("clock", classes["clock"], "clock_power_mw"),
                              ("sequential", classes["sequential"], "sequential_power_mw"),
                              ("combinational", classes["combinational"], "combinational_power_mw"),
                              ("macro", classes["macro"], "macro_power_mw"),
                              ("total", total, "power_mw")]:
        given = figures.get(key)
        shown = f"{given:10.3f}{watts * 1e3 - given:+10.4f}" if given is not None else f"{'-':>10}"
        out(f"  {label:<24}{watts * 1e3:10.3f}{shown}")
    counts = collections.Counter(macros.values())
    out(f"  total: the table's {table_total * 1e3:.3f} mW and power.macro_mw's {sum(extra.values()) * 1e3:.3f} mW ("
        + ", ".join(f"{counts[master]} x {milliwatts:g} mW {master}" for master, milliwatts in specified.items()) + ")")
    out("  internal, switching and leakage are the table's alone, as in report.json")
    off = abs(total * 1e3 - figures["power_mw"]) / figures["power_mw"]
    if off > TOLERANCE:
        print("\n".join(lines))
        fail(f"the table's total of {total * 1e3:.3f} mW is {off:.2%} off report.json's power_mw of "
             f"{figures['power_mw']:.3f} mW (at most {TOLERANCE:.1%})")

    # kinds
    kind_of = {}
    for name, cell, watts in rows:
        if name in macros:
            kind = "macro"
        elif CLOCK_TREE.match(name):
            kind = "clock buffers"
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif REGISTER.match(cell):
            kind = "registers"
        elif (any(fnmatch.fnmatch(cell, pattern) for pattern in delay_masters)
              or any(fnmatch.fnmatch(name, pattern) for pattern in delay_names)):
            kind = "delay cells"
        elif PHYSICAL.match(cell):
            kind = "fill and tap"
        else:
            kind = "other logic"
        kind_of[name] = kind

    # each instance's watts by kind and part; a macro splits into its clock pins, data pins and leakage
    clock_watts = collections.defaultdict(float)
    for pin, (cell, energy) in clock_pins.items():
        clock_watts[pin.rsplit(".", 1)[0]] += rates[pin] * energy

    def split(name, watts):
        if kind_of[name] != "macro":
            return {kind_of[name]: watts}
        return {"macro clock pins": [clock_watts[name], 0.0, 0.0],
                "macro data pins": [watts[0] - clock_watts[name], watts[1], 0.0],
                "macro leakage": [0.0, 0.0, watts[2] + extra[name]]}

    by_kind = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
    for name, cell, watts in rows:
        for kind, share in split(name, watts).items():
            entry = by_kind[kind]
            entry[0] += 1
            for k in range(3):
                entry[k + 1] += share[k]
    out("")
    out(heading("by kind, mW", ["cells", *PARTS, "total"]))
    for kind in KINDS:
        count, *watts = by_kind[kind]
        out(tabulate(kind, count, [*watts, sum(watts)]))
    grand = [sum(by_kind[kind][k] for kind in KINDS) for k in range(1, 4)]
    out(tabulate("total", len(rows), [*grand, sum(grand)]))
    out("  each macro counts in its three rows; macro leakage is the Liberty's plus power.macro_mw")
    out("")
    out(heading("macro clock pins", ["macros", "pins", "toggles/s", "pJ/edge", "mW"]))
    for master in views:
        copies = [name for name, cell in macros.items() if cell == master]
        if not copies:
            continue
        pins = [pin for pin, (cell, _) in clock_pins.items() if cell == master]
        mean = sum(rates[pin] for pin in pins) / len(pins)
        energy = sum(views[master].values()) / len(views[master])
        out(f"  {master:<24}{len(copies):>10}{len(pins) // len(copies):>10}{mean:10.4g}{energy * 1e12:10.4g}"
            f"{sum(clock_watts[name] for name in copies) * 1e3:10.3f}")

    # leakage by threshold voltage
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, watts in rows:
        if name in macros:
            vt = "macros, Liberty"
            leakage["macros, power.macro_mw"][0] += 1
            leakage["macros, power.macro_mw"][1] += extra[name]
        elif kind_of[name] == "fill and tap":
            continue
        else:
            vt = VT.get(cell.rsplit("_", 1)[-1], "other")
        leakage[vt][0] += 1
        leakage[vt][1] += watts[2]
    whole = sum(watts for _, watts in leakage.values())
    out("")
    out(heading("leakage by Vt, mW", ["cells", "leakage", "share"]))
    for vt in ["LVT", "RVT", "SLVT", "other", "macros, Liberty", "macros, power.macro_mw"]:
        if vt in leakage:
            count, watts = leakage[vt]
            out(tabulate(vt, count, [watts]) + f"{watts / whole:10.1%}")

    # units: clock tree by name, named cells by their path, the rest by where their output leads
    unit = {}
    attributed = nowhere = chosen = 0
    for name, cell, watts in rows:
        if kind_of[name] == "clock buffers":
            unit[name] = "clock tree"
        elif unit_of(name):
            unit[name] = unit_of(name)
        elif kind_of[name] == "fill and tap":
            unit[name] = None
        else:
            found, several = walk(name, fanout)
            unit[name] = found or "reached nothing"
            attributed += found is not None
            nowhere += found is None
            chosen += several
    table = collections.defaultdict(lambda: [0] + [0.0] * (len(KIND_LABELS) + 3))
    banks = collections.defaultdict(float)
    for name, cell, watts in rows:
        if unit[name] is None:
            continue
        entry = table[unit_label(unit[name])]
        entry[0] += 1
        for kind, share in split(name, watts).items():
            entry[1 + KINDS.index(kind)] += sum(share)
            for k in range(3):
                entry[1 + len(KIND_LABELS) + k] += share[k]
        if unit[name].startswith("u_bank["):
            banks[unit[name]] += sum(watts) + extra.get(name, 0.0)
    out("")
    out(heading("by unit and kind, mW", ["cells", *KIND_LABELS, "total"]))
    order = sorted(table, key=lambda label: -sum(table[label][1:1 + len(KIND_LABELS)]))
    for label in order:
        entry = table[label]
        out(tabulate(label, entry[0], [*entry[1:1 + len(KIND_LABELS)], sum(entry[1:1 + len(KIND_LABELS)])]))
    out("")
    out(heading("by unit, mW", ["cells", *PARTS, "total"]))
    for label in order:
        entry = table[label]
        out(tabulate(label, entry[0], [*entry[1 + len(KIND_LABELS):], sum(entry[1 + len(KIND_LABELS):])]))
    for label, summed in (("kinds", sum(grand)), ("units", sum(sum(entry[1 + len(KIND_LABELS):]) for entry in table.values()))):
        if abs(summed - total) > 1e-6 * total:
            fail(f"the {label} add up to {summed * 1e3:.4f} mW, not to the total of {total * 1e3:.4f} mW")
    out(f"  {attributed} cells without a unit in their name were attributed by their fanout ({chosen} of them "
        f"among several units at one depth), {nowhere} reached no register, macro or output port")
    if banks:
        low, high = min(banks, key=banks.get), max(banks, key=banks.get)
        out(f"  u_bank[0..15]: {len(banks)} banks from {banks[low] * 1e3:.3f} mW ({low}) "
            f"to {banks[high] * 1e3:.3f} mW ({high})")

    # top instances and register groups
    out("")
    out("top 15 instances, mW")
    out("  " + "".join(f"{column:>10}" for column in [*PARTS, "total"]) + "  instance, cell (unit)")
    ranked = sorted(rows, key=lambda row: -(sum(row[2]) + extra.get(row[0], 0.0)))[:15]
    for name, cell, watts in ranked:
        watts = [watts[0], watts[1], watts[2] + extra.get(name, 0.0)]
        out("  " + "".join(f"{value * 1e3:10.3f}" for value in [*watts, sum(watts)])
            + f"  {name}, {cell} ({unit[name]})")
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, watts in rows:
        if kind_of[name] == "registers":
            entry = groups[register_group(name)]
            entry[0] += 1
            entry[1] += sum(watts)
    out("")
    out("top 10 register groups, mW")
    out(f"  {'total':>10}{'bits':>10}  group")
    for name in sorted(groups, key=lambda group: -groups[group][1])[:10]:
        out(f"  {groups[name][1] * 1e3:10.3f}{groups[name][0]:>10}  {name}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    path = args.out or os.path.join(folder, "power", "breakdown.txt")
    with open(path, "w") as report_file:
        report_file.write(text)


if __name__ == "__main__":
    main()
