#!/usr/bin/env python3
import argparse
import os
import re
import sys

from kit_update import routing_layers

# RULES FORMAT
# A table opens with a line that names its wire layer (Metal 2 OVER 1 UNDER 3), then
# DIST count N width W, N rows and END DIST. A row of a capacitance table holds the spacing,
# the coupling, the fringe and the resistance. RESOVER tables hold only widths, spacings and
# resistance, so they are left as they are. Tables count the routing layers of the technology LEF
# from 1, so on sky130 Metal 1 is li1 and Metal 5 is met4.
TABLE_LINE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
DIST_LINE = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)")
CAPACITANCE_COLUMNS = (1, 2)


def read_rules(path):
    with open(path) as stream:
        return stream.read().splitlines()


def numbers(line):
    try:
        return [float(field) for field in line.split()]
    except ValueError:
        return None


def plan_scaling(lines, layers, widths, name):
    faults = []
    targets = []
    promised = {layer: 0 for layer in layers}
    found = {layer: 0 for layer in layers}
    tables = {layer: 0 for layer in layers}
    layer = kind = None
    table_start = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = TABLE_LINE.match(line)
        if match:
            layer, kind = int(match.group(1)), match.group(2)
            index += 1
            continue
        match = DIST_LINE.match(line)
        if not match:
            index += 1
            continue
        if layer is None:
            faults.append(("bad-table", f"{name}:{index + 1}: DIST table without a Metal line"))
        elif layer in widths and abs(float(match.group(2)) - widths[layer]) > 1e-6:
            faults.append(("layer-map", f"{name}:{index + 1}: Metal {layer} is {match.group(2)} um wide, "
                           f"where the LEF's routing layer {layer} has {widths[layer]:g}"))
            widths.pop(layer)
        count = int(match.group(1))
        scaled = layer in layers and kind != "RESOVER"
        if scaled:
            promised[layer] += len(CAPACITANCE_COLUMNS) * count
            tables[layer] += 1
        table_start = index
        index += 1
        rows = 0
        while index < len(lines) and lines[index].strip() != "END DIST":
            values = numbers(lines[index])
            if values is None or len(values) != 4:
                faults.append(("bad-row", f"{name}:{index + 1}: '{lines[index].strip()}' is not four numbers"))
            elif scaled:
                targets.append(index)
                found[layer] += len(CAPACITANCE_COLUMNS)
            rows += 1
            index += 1
        if index == len(lines):
            faults.append(("bad-table", f"{name}:{table_start + 1}: table has no END DIST"))
        index += 1
    for layer, label in layers.items():
        if tables[layer] == 0 or found[layer] == 0:
            faults.append(("missing-layer", f"{name}: no capacitance table for {label} (Metal {layer})"))
        elif found[layer] != promised[layer]:
            faults.append(("figure-count", f"{name}: {label} has {found[layer]} capacitance figures "
                           f"where its table headers give {promised[layer]}"))
    return targets, found, faults


def scale_row(line, scale):
    fields = line.split()
    for column in CAPACITANCE_COLUMNS:
        fields[column] = f"{float(fields[column]) * scale:.6g}"
    return " ".join(fields)


# WRITE-BACK CHECK
# Every number of the copy is compared with the kit's: only the planned figures may differ,
# each by the scale, and the figures that moved plus the zeros among them must make up the count.
def check_copy(original, copy, targets, scale, expected, name):
    faults = []
    if len(original) != len(copy):
        return [("write-back", f"{name}: copy has {len(copy)} lines, kit file {len(original)}")]
    planned = set(targets)
    moved = zeros = 0
    for index, (before, after) in enumerate(zip(original, copy)):
        old, new = before.split(), after.split()
        if len(old) != len(new):
            faults.append(("write-back", f"{name}:{index + 1}: field count changed"))
            continue
        for column, (first, second) in enumerate(zip(old, new)):
            if first == second:
                if index in planned and column in CAPACITANCE_COLUMNS and float(first) == 0.0:
                    zeros += 1
                continue
            if index not in planned or column not in CAPACITANCE_COLUMNS:
                faults.append(("write-back", f"{name}:{index + 1}: '{first}' changed to '{second}'"))
                continue
            ratio = float(second) / float(first)
            if abs(ratio - scale) > 1e-5 * scale:
                faults.append(("write-back", f"{name}:{index + 1}: '{first}' became '{second}'"))
            moved += 1
    if moved + zeros != expected:
        faults.append(("write-back", f"{name}: {moved} figures raised and {zeros} zeros, {expected} expected"))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--layers", required=True, help="layer names, such as met1,met2")
    parser.add_argument("--lef", required=True, help="technology LEF that numbers the routing layers")
    parser.add_argument("--out", required=True)
    parser.add_argument("rules", nargs="+")
    args = parser.parse_args()
    routing = routing_layers(args.lef)
    numbers = {layer["name"]: number for number, layer in enumerate(routing, 1)}
    unknown = [name for name in args.layers.split(",") if name not in numbers]
    if unknown:
        sys.exit(f"FAIL missing-layer: {args.lef} has no routing layer {', '.join(unknown)}")
    layers = {numbers[name]: name for name in args.layers.split(",")}

    failed = False
    for path in args.rules:
        name = os.path.basename(path)
        target = os.path.join(args.out, name)
        if os.path.exists(target):
            os.remove(target)
        original = read_rules(path)
        widths = {number: layer["width"] for number, layer in enumerate(routing, 1)}
        targets, found, faults = plan_scaling(original, layers, widths, name)
        if not faults:
            copy = list(original)
            for index in targets:
                copy[index] = scale_row(original[index], args.scale)
            if os.path.abspath(target) == os.path.abspath(path):
                sys.exit(f"FAIL write-back: {target} would overwrite the kit file")
            # The rules reader skips a leading comment, which names the generator
            header = [f"# Generated by scripts/eco_rules.py --scale {args.scale:g} --layers {args.layers} from {path}"]
            os.makedirs(args.out, exist_ok=True)
            with open(target, "w") as stream:
                stream.write("\n".join(header + copy) + "\n")
            written = read_rules(target)[len(header):]
            faults = check_copy(original, written, targets, args.scale, sum(found.values()), name)
            if faults:
                os.remove(target)
        for fault, message in faults:
            print(f"FAIL {fault}: {message}")
        if faults:
            failed = True
            continue
        counts = ", ".join(f"{label} {found[layer]}" for layer, label in layers.items())
        print(f"{name}: capacitance figures times {args.scale:g} ({counts}), written to {target}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
