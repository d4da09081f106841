#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
# The flow gates each chain's end with scan_en before its scan_out port, so that the port stays low
# outside shift; the shift simulation holds scan_en high, and the gate passes its A input.
SCAN_OUT_GATE = re.compile(r"scan_out_gate_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    cells = {}
    pins = {}
    sinks = {}
    for statement in text.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            target, source = plain(assign.group(1)), plain(assign.group(2))
            sinks.setdefault(source, []).append(("assign " + target, "A"))
            cells["assign " + target] = "assign"
            pins["assign " + target] = {"A": source, "X": target}
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        cells[name] = cell
        pins[name] = {}
        for pin in PIN.finditer(body):
            net = plain(pin.group(2))
            pins[name][pin.group(1)] = net
            if net:
                sinks.setdefault(net, []).append((name, pin.group(1)))
    return cells, pins, sinks


def successors(net, inverted, cells, pins, sinks, seen):
    """The scan inputs and scan outputs that net reaches through buffers and inverters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for name, pin in sinks.get(net, []):
        cell = cells[name]
        if pin == "SCD" and SCAN_FLOP.match(cell):
            found.append(("flop", name, inverted))
        elif pin == "A" and (cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell) or SCAN_OUT_GATE.match(name)):
            output = pins[name].get("X") or pins[name].get("Y")
            if output and output not in seen:
                seen.add(output)
                found += successors(output, inverted ^ bool(INVERTER.match(cell)), cells, pins, sinks, seen)
    return found


def trace(number, cells, pins, sinks):
    """Walk a chain from scan_in to scan_out, returning its flops, its inversion and any fault."""
    net = f"scan_in[{number}]"
    inverted = False
    flops = []
    while True:
        found = successors(net, inverted, cells, pins, sinks, {net})
        if len(found) != 1:
            where = flops[-1] if flops else net
            return flops, inverted, f"{len(found)} scan successors after {where}"
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{number}]":
                return flops, inverted, f"ends on {name}"
            return flops, inverted, None
        if name in flops:
            return flops, inverted, f"loops back to {name}"
        flops.append(name)
        net = pins[name].get("Q") or pins[name].get("Q_N")
        if not net:
            return flops, inverted, f"{name} drives no net"
        inverted ^= "Q" not in pins[name]


def read_report(path):
    chains = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) (\S+)\s+(\d+) flops\s+(\S+) to (\S+)\s*$", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain report of the scan stitch")
    parser.add_argument("plusargs", help="plusargs file written for the bench")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    cells, pins, sinks = read_netlist(arguments.netlist)
    report = read_report(arguments.report)
    faults = []
    plusargs = []
    on_chains = 0
    print(f"{'chain':>5} {'clock':<9} {'netlist':>7} {'report':>6}  first flop to last flop")
    for number in range(arguments.chains):
        flops, inverted, fault = trace(number, cells, pins, sinks)
        on_chains += len(flops)
        clock, length, first, last = report.get(number, ("?", 0, "", ""))
        print(f"{number:>5} {clock:<9} {len(flops):>7} {length:>6}  "
              f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
        if fault:
            faults.append(f"chain {number}: {fault}")
        elif number not in report:
            faults.append(f"chain {number}: missing from {arguments.report}")
        elif len(flops) != length or flops[0] != first or flops[-1] != last:
            faults.append(f"chain {number}: netlist has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                          f"the report {length} from {first} to {last}")
        plusargs += [f"+chain_length_{number}={len(flops)}", f"+chain_inverted_{number}={int(inverted)}"]

    # Every scan flop must sit on a chain, or the shift leaves it untested
    scan_flops = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell))
    print(f"scan flops: {scan_flops}, on chains: {on_chains}")
    if scan_flops != on_chains:
        faults.append(f"{scan_flops - on_chains} scan flops outside the chains")

    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
