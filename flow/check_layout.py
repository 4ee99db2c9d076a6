# usage: check_layout.py PENDING ROUTER_REPORT LOG [LOG ...]


import fnmatch
import re
import sys


def pending_items(path):
    items = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            parts = key.split(":", 2)
            if len(parts) == 3:
                items.append((parts[1], parts[2]))
            elif len(parts) == 2:
                items.append((parts[1], "*"))
    return items


def listed(items, check, item):
    return any(check == pending_check and fnmatch.fnmatchcase(item, pattern) for pending_check, pattern in items)


def section(lines, name):
    try:
        start = lines.index(f"== {name} begin")
        end = lines.index(f"== {name} end")
    except ValueError:
        return None
    return lines[start + 1:end]


def main():
    pending_path, router_report, *logs = sys.argv[1:]
    pending = pending_items(pending_path)
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures += 1

    # router violations
    try:
        with open(router_report) as stream:
            violations = len(re.findall(r"violation type:", stream.read()))
        on_list = violations > 0 and listed(pending, "router", "*")
        verdict("router", violations == 0 or on_list,
                f"{violations} router violations" + (" (listed as pending)" if on_list else ""))
    except OSError:
        verdict("router", False, f"no router report {router_report}")

    for log in logs:
        try:
            with open(log) as stream:
                lines = stream.read().splitlines()
        except OSError:
            verdict(f"log {log}", False, "missing")
            continue
        mode_match = [line for line in lines if line.startswith("SLACK ")]
        mode = mode_match[0].split()[1].split("/")[1] if mode_match else log

        # constraints that match nothing
        constraints = section(lines, "constraints")
        if constraints is None:
            verdict(f"constraints/{mode}", False, "the constraints were not read to the end")
        else:
            unmatched = [line for line in constraints if "not found" in line]
            verdict(f"constraints/{mode}", not unmatched,
                    f"{len(unmatched)} constraints match nothing" + (f", such as {unmatched[0]}" if unmatched else ""))

        # unconstrained endpoints, unread inputs told apart
        unread = {line.split()[1] for line in lines if line.startswith("UNREAD ")}
        report = section(lines, "unconstrained")
        if report is None:
            verdict(f"endpoints/{mode}", False, "the endpoint check did not run to the end")
        else:
            endpoints = [line.strip() for line in report if line.startswith("  ")]
            counted = [line for line in report if re.search(r"There (is|are) \d+ unconstrained endpoint", line)]
            stated = sum(int(re.search(r"(\d+)", line).group(1)) for line in counted)
            if stated != len(endpoints):
                verdict(f"endpoints/{mode}", False, f"{stated} unconstrained endpoints stated, {len(endpoints)} listed")
            else:
                real = [name for name in endpoints if name not in unread]
                verdict(f"endpoints/{mode}", not real,
                        f"{len(real)} unconstrained endpoints" + (f", such as {real[0]}" if real else "")
                        + f"; {len(endpoints) - len(real)} unread inputs left to the structure check")

        # macros, supplies, wiring
        macro_count = [line for line in lines if line.startswith("MACROS ")]
        macro_faults = [line[6:] for line in lines if line.startswith("MACRO ")]
        if not macro_count:
            verdict(f"macros/{mode}", False, "the macro check did not run")
        else:
            verdict(f"macros/{mode}", not macro_faults,
                    f"{macro_count[0].split()[1]} macros, {len(macro_faults)} faults"
                    + (f", such as {macro_faults[0]}" if macro_faults else ""))
        supply_count = [line for line in lines if line.startswith("SUPPLY_PINS ")]
        supply_faults = [line[7:] for line in lines if line.startswith("SUPPLY ")]
        if not supply_count:
            verdict(f"supplies/{mode}", False, "the supply check did not run")
        else:
            verdict(f"supplies/{mode}", not supply_faults,
                    f"{supply_count[0].split()[1]} supply pins, {len(supply_faults)} faults"
                    + (f", such as {supply_faults[0]}" if supply_faults else ""))
        routed = [line for line in lines if line.startswith("ROUTED ")]
        unrouted = [line.split()[1] for line in lines if line.startswith("UNROUTED ")]
        if not routed:
            verdict(f"wiring/{mode}", False, "the wiring check did not run")
        else:
            verdict(f"wiring/{mode}", not unrouted,
                    f"{routed[0].split()[1]} nets routed, {len(unrouted)} unrouted"
                    + (f", such as {unrouted[0]}" if unrouted else ""))

        # slack
        slacks = [line.split() for line in lines if line.startswith("SLACK ")]
        if len(slacks) != 6:
            verdict(f"slack/{mode}", False, f"{len(slacks)} of 6 slack figures found")
        for _, item, value in slacks:
            slack = float(value)
            if slack >= 0:
                verdict(f"slack/{item}", True, f"{slack:.1f} ps")
            else:
                on_list = listed(pending, "slack", item)
                verdict(f"slack/{item}", on_list, f"{slack:.1f} ps" + (" (listed as pending)" if on_list else ""))

    print(f"{'FAIL' if failures else 'PASS'} layout: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
