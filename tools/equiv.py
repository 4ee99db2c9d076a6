#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import resource
import shlex
import shutil
import signal
import subprocess
import sys
import time

EQUIVALENT = 0
DIFFERENT = 1
UNDECIDED = 2

MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64"]


# a broken set-up must never read as a difference, which the self-test takes for a pass
def stop(message):
    print(f"FAIL equivalence: {message}")
    sys.exit(UNDECIDED)


def libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group in ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]:
            matches = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(matches) != 1:
                stop(f"library {group} {vt}: {len(matches)} files")
            found.append(matches[0])
    found += [f"{folder}/{macro}.lib" for macro in MACROS]
    return [os.path.realpath(path) for path in found]


def link_tree(source, target):
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


# ports the reference lacks become plain wires of the copy
def drop_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        stop(f"netlist has no port {' '.join(missing)}")
    names = [name for name in names if name not in ports]
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            stop(f"no output declaration of {port}")
    return header[:opening + 1] + ",\n    ".join(names) + body


# the first logic gate behind an output port, past its buffers and inverters, turns from NAND into NOR or AND into
# OR, or back
def mutate(text, port, cells):
    drivers = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        drivers[match.group(1)] = ("assign", match.group(2), match)
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell = match.group(1)
        if cell == "module":
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        for pin in ["Y", "QN", "Q", "GCLK", "CON", "SN"]:
            if pin in pins:
                drivers[pins[pin].strip()] = (cell, pins.get("A", "").strip(), match)
    net = port
    while True:
        if net not in drivers:
            stop(f"nothing drives {net}")
        cell, source, match = drivers[net]
        if cell != "assign" and not re.match(r"(BUF|HB|INV)", cell):
            break
        net = source
    swapped = re.sub(r"^(NAND2|NOR2|AND2|OR2)", lambda kind: {"NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2"}[kind.group(1)], cell)
    if swapped == cell or swapped not in cells:
        stop(f"{match.group(2)} behind {port} is {cell}, which has no twin to swap with")
    print(f"changed {match.group(2)}, behind {port}: {cell} to {swapped}")
    start = match.start(1)
    return text[:start] + swapped + text[start + len(cell):]


def cell_names(libs):
    names = set()
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as stream:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M))
    return names


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="awa")
    parser.add_argument("--hints")
    parser.add_argument("--golden-netlist", help="a netlist already proved equal to the RTL, in place of the RTL")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--mutate", metavar="PORT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=12)
    parser.add_argument("--ref-command", default="gatesyn ref")
    parser.add_argument("--check-command", default="eqcheck --config")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    if not args.sources and not args.golden_netlist:
        stop("no RTL sources and no golden netlist")

    # run folder
    # eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
    # with every input one folder below.
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs)
    log = open(os.path.join(out, "run.log"), "w")
    start = time.monotonic()

    # reference
    # A routed netlist is proved against the synthesized one, whose own proof against the RTL closes the chain:
    # the tree stage's copies of clock gates leave the routed netlist's registers with no relation to the RTL's.
    libs = libraries()
    if args.golden_netlist:
        text = open(args.golden_netlist).read()
        if args.drop_port:
            text = drop_ports(text, args.drop_port)
        with open(os.path.join(inputs, "golden.v"), "w") as golden:
            golden.write(text)
    else:
        command = shlex.split(args.ref_command) + ["--top", args.top, "--ignore-assertions", "--threads", str(args.threads)]
        for lib in libs:
            command += ["--lib", lib]
        for port in args.drop_port:
            command += ["--remove-port", port]
        command += ["--findings", "in/findings.txt", "-o", "in/ref.v"]
        command += [os.path.realpath(source) for source in args.sources]
        if subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL equivalence {args.top}: reference not written, see {out}/run.log")
            return UNDECIDED

    # candidate
    text = open(args.netlist).read()
    if args.drop_port:
        text = drop_ports(text, args.drop_port)
    if args.mutate:
        text = mutate(text, args.mutate, cell_names(libs))
    with open(os.path.join(inputs, "netlist.v"), "w") as netlist:
        netlist.write(text)
    if args.hints:
        link_tree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

    # job
    job = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "equiv.yaml")).read()
    if args.golden_netlist:
        job = "\n".join(line for line in job.splitlines() if not line.startswith("coarse_cells:"))
        paths = ["  - ['in/golden.v']", "  - ['in/netlist.v']"]
    else:
        paths = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/netlist.v', 'in/ref.v.boxes']"]
    job = "\n".join([
        "input_paths:",
        *paths,
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(libs)}",
        job.rstrip(),
        f"hints: {quoted(['in/hints'] if args.hints else [])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: check.log",
    ]) + "\n"
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write(job)

    # proof
    # the tool keeps its own wall budget, and the kill a little later covers a run that ignores it
    process = subprocess.Popen(shlex.split(args.check_command) + ["job.yaml"], cwd=out, stdout=log,
                               stderr=subprocess.STDOUT, start_new_session=True)
    try:
        status = process.wait(timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    wall = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    report = {}
    try:
        report = json.load(open(os.path.join(out, "report.json")))
    except (OSError, ValueError):
        pass
    verdict = report.get("verdict", "none")
    if status == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass":
        result = EQUIVALENT
    elif status == 1 and verdict == "NOT-EQUIVALENT":
        result = DIFFERENT
    else:
        result = UNDECIDED

    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write(f"verdict {verdict}\n")
        summary.write(f"exit {'timeout' if status is None else status}\n")
        summary.write(f"wall_s {wall:.0f}\n")
        summary.write(f"peak_rss_mb {peak:.0f}\n")
        summary.write(f"claim {report.get('claim', report.get('why', ''))}\n")
    word = {EQUIVALENT: "PASS", DIFFERENT: "FAIL", UNDECIDED: "FAIL"}[result]
    ending = "timed out" if status is None else f"{verdict}, exit {status}"
    print(f"{word} equivalence {args.top} {os.path.basename(out)}: {ending}, {wall:.0f} s, {peak:.0f} MB")
    return result


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
