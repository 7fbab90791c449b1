#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
SCAN_OUT = re.compile(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", re.M)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    ports = SCAN_OUT.search(text)
    if not ports:
        sys.exit(f"{path}: no scan_out port")
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return int(ports.group(1)) + 1, cells, drivers


# back through buffers and inverters to a port, a scan flop or another cell
def trace_back(net, cells, drivers, through_gates=False):
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.fullmatch(master):
            return net, name, inverted ^ (pin == "Q_N")
        if PASS_THROUGH.fullmatch(master):
            net = pins["A"]
        elif INVERTER.fullmatch(master):
            inverted = not inverted
            net = pins["A"]
        elif through_gates and CLOCK_GATE.fullmatch(master):
            net = pins["CLK"]
        else:
            return net, name, inverted
    if net in seen:
        sys.exit(f"loop of buffers at net {net}")
    return net, None, inverted


def clock_of(flop, cells, drivers):
    net, name, _ = trace_back(cells[flop][1]["CLK"], cells, drivers, through_gates=True)
    return net if name is None else f"{cells[name][0]} {name}"


def trace(args):
    chain_count, cells, drivers = read_netlist(args.netlist)
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.fullmatch(master)}
    if not flops:
        sys.exit("no scan flop in the netlist")

    chains = []
    faults = []
    on_chain = {}
    for index in range(chain_count):
        members = []
        inverted = False
        net = f"scan_out[{index}]"
        while True:
            net, name, flip = trace_back(net, cells, drivers)
            inverted ^= flip
            if name is None:
                if net != f"scan_in[{index}]":
                    faults.append(f"chain {index} starts at {net}, not at scan_in[{index}]")
                break
            if name not in flops:
                faults.append(f"chain {index} passes through {cells[name][0]} {name}")
                break
            if name in on_chain:
                faults.append(f"flop {name} is on chains {on_chain[name]} and {index}")
                break
            on_chain[name] = index
            members.append(name)
            net = cells[name][1]["SCD"]
        members.reverse()
        clocks = sorted({clock_of(flop, cells, drivers) for flop in members})
        if len(clocks) != 1:
            faults.append(f"chain {index} has the clocks {', '.join(clocks) or 'none'}")
        chains.append((index, members, inverted, clocks))

    for flop in sorted(flops - set(on_chain)):
        faults.append(f"flop {flop} is on no chain")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"scan flops {len(flops)}, on chains {len(on_chain)}\n\n")
        report.write(f"{'chain':>5} {'clock':>6} {'length':>7} {'inverted':>9}  first / last flop\n")
        for index, members, inverted, clocks in chains:
            first = members[0] if members else "-"
            last = members[-1] if members else "-"
            report.write(f"{index:>5} {','.join(clocks):>6} {len(members):>7} {int(inverted):>9}  {first} / {last}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")

    lengths = ", ".join(str(len(members)) for _, members, _, _ in chains)
    inverted = "".join(str(int(chain[2])) for chain in reversed(chains))
    with open(args.package, "w") as package:
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAINS = {chain_count};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam int LONGEST = {max(len(chain[1]) for chain in chains)};\n")
        package.write(f"  localparam logic [CHAINS-1:0] INVERTED = {chain_count}'b{inverted};\n")
        package.write("endpackage\n")

    if faults:
        sys.exit(f"{len(faults)} faults in the scan chains, see {args.report}")


def judge(args):
    expected = {}
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit():
                expected[int(fields[0])] = int(fields[2])
    results = {}
    verdict = None
    with open(args.log) as log:
        for line in log:
            match = re.match(r"\s*chain\s+(\d+)\s+length\s+(\d+)\s+compared\s+(\d+)\s+mismatches\s+(\d+)\s+(PASS|FAIL)", line)
            if match:
                chain, length, compared, mismatches, result = match.groups()
                results[int(chain)] = (int(length), int(compared), int(mismatches), result)
            match = re.search(r"\bscan shift (PASS|FAIL)\b", line)
            if match:
                verdict = match.group(1)

    faults = []
    if not expected:
        faults.append(f"no chain in {args.report}")
    if verdict is None:
        faults.append("the simulation gave no verdict")
    for chain, length in sorted(expected.items()):
        if chain not in results:
            faults.append(f"chain {chain}: no result")
        elif results[chain][0] != length or results[chain][1] == 0 or results[chain][3] != "PASS":
            faults.append(f"chain {chain}: length {results[chain][0]}, compared {results[chain][1]}, "
                          f"mismatches {results[chain][2]}")
    print(f"{len(expected)} chains, {sum(expected.values())} flops, simulation verdict {verdict}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or verdict != "PASS":
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace_command = commands.add_parser("trace")
trace_command.add_argument("netlist")
trace_command.add_argument("--report", required=True)
trace_command.add_argument("--package", required=True)
trace_command.set_defaults(run=trace)
judge_command = commands.add_parser("judge")
judge_command.add_argument("--report", required=True)
judge_command.add_argument("--log", required=True)
judge_command.set_defaults(run=judge)
arguments = parser.parse_args()
arguments.run(arguments)
