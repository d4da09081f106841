#!/usr/bin/env python3
import argparse
import os
import re
import sys

KINDS = ("setup", "hold", "max", "min")
HEADER = re.compile(r"^# (flat|model) (\S+) (\S+)((?: chains(?: \d+)+)?)$")


def read_figures(path, source, faults):
    header = None
    figures = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = HEADER.match(line)
        if match:
            if header or match.group(1) != source:
                faults.append(f"unparsed: {path} line {number}: {line}")
                continue
            chains = [int(chain) for chain in match.group(4).split()[1:]]
            header = (match.group(2), match.group(3), chains)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in KINDS:
            faults.append(f"unparsed: {path} line {number}: {line}")
            continue
        port, kind, clock, value = words
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                faults.append(f"unparsed: {path} line {number}: {line}")
                continue
        if (clock == "none") != (value == "none") or (port, kind) in figures:
            faults.append(f"unparsed: {path} line {number}: {line}")
            continue
        figures[(port, kind)] = (clock, value)
    if header is None:
        faults.append(f"unparsed: {path} has no line '# {source} MODE CORNER'")
    return header, figures


# The figures each chain must have in the mode, and one clock-to-output besides
def check_required(mode, corner, chains, flat, faults):
    if mode == "shift" and not chains:
        faults.append(f"required: {corner} names no scan chain")
    for chain in chains:
        wanted = [(f"scan_in[{chain}]", "setup"), (f"scan_in[{chain}]", "hold")]
        if mode == "shift":
            wanted += [(f"scan_out[{chain}]", "max"), (f"scan_out[{chain}]", "min")]
        for key in wanted:
            if key not in flat or flat[key][1] == "none":
                faults.append(f"required: {corner} has no flat figure for {key[0]} {key[1]}")
    outputs = [key for key, (_, value) in flat.items() if key[1] == "max" and value != "none"
               and not key[0].startswith("scan_out")]
    if not outputs:
        faults.append(f"required: {corner} has no clock-to-output figure of a functional output")


def group(port, kind):
    if port.startswith("scan_in"):
        return f"scan_in {kind} slack"
    if port.startswith("scan_out"):
        return f"scan_out {kind} arrival"
    if kind in ("setup", "hold"):
        return f"input {kind} slack"
    return f"output {kind} arrival"


def compare(flat_path, model_path, tolerance, faults, rows):
    flat_header, flat = read_figures(flat_path, "flat", faults)
    model_header, model = read_figures(model_path, "model", faults)
    if not flat_header or not model_header:
        return
    mode, corner, chains = flat_header
    if model_header[:2] != (mode, corner):
        faults.append(f"unparsed: {model_path} is of {' '.join(model_header[:2])}, not of {mode} {corner}")
        return
    check_required(mode, corner, chains, flat, faults)

    worst = {}
    for key in sorted(set(flat) | set(model)):
        port, kind = key
        if key not in model:
            faults.append(f"missing: {corner} {port} {kind} has no model figure")
            continue
        if key not in flat:
            faults.append(f"extra: {corner} {port} {kind} has a model figure but no flat one")
            continue
        (flat_clock, flat_value), (model_clock, model_value) = flat[key], model[key]
        if flat_value == "none" and model_value == "none":
            continue
        if model_value == "none":
            faults.append(f"missing: {corner} {port} {kind} is timed flat on {flat_clock}, the model has no arc")
            continue
        if flat_value == "none":
            faults.append(f"extra: {corner} {port} {kind} has an arc on {model_clock} in the model, no path flat")
            continue
        if model_clock != flat_clock:
            faults.append(f"clock: {corner} {port} {kind} is on {flat_clock} flat and on {model_clock} in the model")
            continue
        difference = model_value - flat_value
        if abs(difference) > tolerance:
            faults.append(f"tolerance: {corner} {port} {kind} is {flat_value:.4f} ns flat and {model_value:.4f} ns "
                          f"in the model, {difference:+.4f} ns apart")
        name = group(port, kind)
        count, largest = worst.get(name, (0, None))
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, port, flat_value, model_value)
        worst[name] = (count + 1, largest)
    for name in sorted(worst):
        count, (difference, port, flat_value, model_value) = worst[name]
        rows.append(f"{mode:<6} {corner:<13} {name:<22} {count:>5}  {port:<20} {flat_value:>9.4f} {model_value:>9.4f} "
                    f"{difference:>+8.4f}")


def main():
    parser = argparse.ArgumentParser(description="timing model figures against flat timing")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ns")
    parser.add_argument("--out", required=True, help="report, written only when every figure agrees")
    parser.add_argument("pairs", nargs="+", help="flat and model figure files, in pairs")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("figure files come in pairs, flat then model")

    faults = []
    rows = []
    for flat_path, model_path in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        compare(flat_path, model_path, arguments.tolerance, faults, rows)

    header = f"{'mode':<6} {'corner':<13} {'figure':<22} {'count':>5}  {'worst at':<20} {'flat':>9} {'model':>9} {'model-flat':>8}"
    print("\n".join([header] + rows))
    if faults:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{len(faults)} faults against the flat timing, tolerance {arguments.tolerance} ns")
        return 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join([header] + rows) + "\n")
        stream.write(f"PASS every figure within {arguments.tolerance} ns of the flat timing\n")
    print(f"PASS every figure within {arguments.tolerance} ns of the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
