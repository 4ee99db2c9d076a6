import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CHAINS = 16

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.aliases = {}
        self.drivers = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[plain(assign.group(1))] = plain(assign.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"unread statement: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.cells[plain(name)] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (plain(name), pin)

    def source(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def family(master):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


def trace_chain(netlist, index):
    """Walk back from scan_out[index] to a scan input; returns flops in shift order and the inversion count."""
    net = netlist.source(f"scan_out[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            if net != f"scan_in[{index}]":
                raise ValueError(f"chain {index} starts at {net}")
            break
        if net in seen:
            raise ValueError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in netlist.drivers:
            raise ValueError(f"chain {index}: net {net} has no driver, after {len(flops)} flops")
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        kind = family(master)
        if kind.startswith("SDF") and pin == "QN":
            flops.append(name)
            inversions += 1
            next_net = pins.get("SI")
        elif kind == "BUF" or kind.startswith("HB"):
            next_net = pins.get("A")
        elif kind in ("INV", "CKINVDC"):
            inversions += 1
            next_net = pins.get("A")
        else:
            raise ValueError(f"chain {index} passes through {master} {name}")
        if next_net is None:
            raise ValueError(f"chain {index}: {name} has an open input")
        net = netlist.source(next_net)
    flops.reverse()
    return flops, inversions


def trace_port(netlist, net, through):
    """Port that drives a net through buffers, inverters and the listed pins of other cells."""
    seen = set()
    net = netlist.source(net)
    while net not in seen:
        seen.add(net)
        if net not in netlist.drivers:
            return net
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        kind = family(master)
        for pin in ("A",) + through.get(kind, ()):
            if pin in pins:
                net = netlist.source(pins[pin])
                break
        else:
            return f"{master} {name}"
    return f"loop at {net}"


def gate_of(netlist, net):
    """Output net of the clock gate that a clock net comes from, through buffers, or None."""
    seen = set()
    net = netlist.source(net)
    while net in netlist.drivers and net not in seen:
        seen.add(net)
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if family(master) == "ICG":
            return net
        if "A" not in pins:
            return None
        net = netlist.source(pins["A"])
    return None


def read_stitch_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+) flops (\S+) \.\. (\S+)", line)
        if match:
            index, clock, count, first, last = match.groups()
            chains[int(index)] = (clock, int(count), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--table", required=True, help="length and inversion of each chain, in hex, for the bench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--orders", help="every chain's flops in shift order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    stitched = read_stitch_report(args.stitch_report)
    failures = []
    lines = []
    table = []
    orders = []
    on_chain = set()
    clock_pins = {"ICG": ("CLK",)}

    for index in range(CHAINS):
        try:
            flops, inversions = trace_chain(netlist, index)
        except ValueError as error:
            failures.append(str(error))
            table.append(0)
            orders.append([])
            continue
        on_chain.update(flops)
        orders.append(flops)
        clocks = {trace_port(netlist, netlist.cells[flop][1]["CLK"], clock_pins) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        inverting = inversions % 2
        table.append(inverting << 16 | len(flops))
        lines.append(f"chain {index:2d} {clock:5s} {len(flops):5d} flops {inversions:5d} inversions "
                     f"{'inverting' if inverting else 'true':9s} {flops[0]} .. {flops[-1]}")
        if clock == "mixed":
            failures.append(f"chain {index} mixes clocks")
        expected = stitched.get(index)
        if expected is None:
            failures.append(f"chain {index} is not in the stitch report")
        elif expected != (clock, len(flops), flops[0], flops[-1]):
            failures.append(f"chain {index} is {clock} {len(flops)} {flops[0]} .. {flops[-1]}, "
                            f"the stitch report has {' '.join(map(str, expected))}")

    # every scan flop on a chain, shifting on scan_en
    scan_flops = [name for name, (master, _) in netlist.cells.items() if family(master).startswith("SDF")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
    enables = {}
    for name in scan_flops:
        port = trace_port(netlist, netlist.cells[name][1].get("SE", "open"), {})
        enables.setdefault(port, name)
    if set(enables) != {"scan_en"}:
        failures += [f"scan enable of {name} comes from {port}" for port, name in enables.items() if port != "scan_en"]

    # every clock gate opened by scan_en
    gates = {name: pins for name, (master, pins) in netlist.cells.items() if family(master) == "ICG"}
    closed = {pins["GCLK"] for name, pins in gates.items() if trace_port(netlist, pins.get("SE", "open"), {}) != "scan_en"}
    if closed:
        behind = sum(1 for name in scan_flops if gate_of(netlist, netlist.cells[name][1]["CLK"]) in closed)
        failures.append(f"{len(closed)} of {len(gates)} clock gates have a test enable other than scan_en, "
                        f"with {behind} scan flops behind them")

    lines.append(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains")
    with open(args.table, "w") as stream:
        stream.write("".join(f"{word:08x}\n" for word in table))
    if args.orders:
        with open(args.orders, "w") as stream:
            for index, flops in enumerate(orders):
                stream.write(f"{index} {' '.join(flops)}\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL scan-structure: {failure}")
    if failures:
        return 1
    print(f"PASS scan-structure: {CHAINS} chains agree with the stitch report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
