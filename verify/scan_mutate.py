import argparse
import re
import sys

from scan_chains import Netlist, plain

SWAP_CHAIN = 3
SWAP_POSITIONS = (400, 800)
CUT_CHAIN = 9


HEADER = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(")


def index_cells(statements):
    cells = {}
    for index, statement in enumerate(statements):
        match = HEADER.match(statement)
        if match:
            cells[plain(match.group(1))] = index
    return cells


def reconnect(statements, cells, name, pin, net):
    index = cells[name]
    statement, count = re.subn(r"(\." + pin + r"\()\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: match.group(1) + net + ")",
                               statements[index])
    if count != 1:
        raise ValueError(f"{name} has no pin {pin}")
    statements[index] = statement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--orders", required=True)
    parser.add_argument("--gates", action="store_true", help="join every clock gate's tied test enable to scan_en")
    parser.add_argument("--fault", choices=("none", "swapped", "cut"), default="none")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    text = open(args.netlist).read()
    statements = text.split(";")
    cells = index_cells(statements)
    orders = {}
    for line in open(args.orders):
        index, *flops = line.split()
        orders[int(index)] = flops

    changes = []
    if args.gates:
        tied = 0
        for name, (master, pins) in netlist.cells.items():
            driver = netlist.drivers.get(netlist.source(pins.get("SE", "")))
            if master.startswith("ICG") and driver and netlist.cells[driver[0]][0].startswith("TIELO"):
                reconnect(statements, cells, name, "SE", "scan_en")
                tied += 1
        changes.append(f"{tied} clock gates take scan_en as test enable")

    # Two flops of one chain exchange scan inputs, which cuts the flops between them out into a loop of their own.
    if args.fault == "swapped":
        first, second = (orders[SWAP_CHAIN][position] for position in SWAP_POSITIONS)
        first_input = netlist.cells[first][1]["SI"]
        second_input = netlist.cells[second][1]["SI"]
        reconnect(statements, cells, first, "SI", escape(second_input))
        reconnect(statements, cells, second, "SI", escape(first_input))
        changes.append(f"chain {SWAP_CHAIN}: {first} and {second} exchange scan inputs")

    # every load of the scan input left floating
    if args.fault == "cut":
        port = f"scan_in[{CUT_CHAIN}]"
        loads = [(name, pin) for name, (_, pins) in netlist.cells.items() for pin, net in pins.items()
                 if net == port and pin not in ("Y", "QN")]
        for name, pin in loads:
            reconnect(statements, cells, name, pin, "1'bz")
        changes.append(f"{port} cut from {len(loads)} loads")

    with open(args.output, "w") as stream:
        stream.write(";".join(statements))
    print("\n".join(changes) or "unchanged")
    return 0


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name + " "


if __name__ == "__main__":
    sys.exit(main())
