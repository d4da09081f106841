#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from kit_update import read_banned

PHYSICAL = ("sky130_fd_sc_hd__fill_*", "sky130_fd_sc_hd__tapvpwrvgnd_*", "sky130_fd_sc_hd__decap_*")


def statements(lines):
    """Yield the statements of a DEF section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = {}
    die = None
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = line.strip()
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS)\s+(\d+)\s*;", line)
            if match:
                name = match.group(1)
                sections[name] = []
                continue
            if name and line.startswith(f"END {name}"):
                name = None
                continue
            if name:
                sections[name].append(line)
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section not in sections:
            sys.exit(f"FAIL read: {path} has no {section} section")
    if die is None:
        sys.exit(f"FAIL read: {path} has no DIEAREA")

    cells = {}
    for statement in statements(sections["COMPONENTS"]):
        fields = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if len(fields) < 3 or not place:
            sys.exit(f"FAIL read: {path}: component '{statement[:80]}' has no master or place")
        cells[fields[1]] = (fields[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    pins = {statement.split()[1]: statement for statement in statements(sections["PINS"])}
    # Supply wiring only: the connection list grows with every cell the ECO adds
    grid = {}
    for statement in statements(sections["SPECIALNETS"]):
        wires = re.split(r"\+\s+(?=ROUTED|FIXED|COVER|SHIELD)", statement, maxsplit=1)
        grid[statement.split()[1]] = wires[1] if len(wires) > 1 else ""
    return die, cells, pins, grid


def physical(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="the kit update's list of banned patterns")
    parser.add_argument("--share", type=float, default=0.08, help="edits allowed, as a share of standard cells")
    parser.add_argument("--macros", default="sky130_sram_*")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    args = parser.parse_args()
    rows, faults = read_banned(args.banned)
    if faults:
        for kind, message in faults:
            print(f"FAIL {kind}: {message}")
        sys.exit(1)
    patterns = [pattern for pattern, _, _ in rows]

    frozen_die, frozen, frozen_pins, frozen_grid = read_def(args.frozen)
    eco_die, eco, eco_pins, eco_grid = read_def(args.eco)
    failed = []

    def verdict(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failed.append(name)

    # EDITS
    standard = {name: cell for name, cell in frozen.items()
                if not physical(cell[0]) and not fnmatch.fnmatch(cell[0], args.macros)}
    after = {name: cell for name, cell in eco.items()
             if not physical(cell[0]) and not fnmatch.fnmatch(cell[0], args.macros)}
    added = sorted(set(after) - set(standard))
    removed = sorted(set(standard) - set(after))
    kept = set(standard) & set(after)
    resized = sorted(name for name in kept if standard[name][0] != after[name][0])
    moved = sorted(name for name in kept if standard[name][2:] != after[name][2:])
    budget = int(args.share * len(standard))
    edits = len(added) + len(removed) + len(resized)
    print(f"standard cells: {len(standard)} frozen, {len(after)} after the ECO (fill, taps and decaps left out)")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}; moved {len(moved)}, not counted")
    kinds = {}
    for name in added:
        kinds[after[name][0]] = kinds.get(after[name][0], 0) + 1
    for master, count in sorted(kinds.items(), key=lambda item: -item[1])[:8]:
        print(f"  added {count:6d} {master}")
    verdict("edits", edits <= budget,
            f"{edits} cells added, removed or resized, of the {budget} that {100 * args.share:g}% of "
            f"{len(standard)} allow ({100.0 * edits / max(1, len(standard)):.2f}%)")

    # BANNED CELLS
    banned = sorted(name for name, cell in eco.items() if any(fnmatch.fnmatch(cell[0], p) for p in patterns))
    verdict("banned", not banned, f"{len(banned)} banned instances" +
            (f", such as {', '.join(f'{name} ({eco[name][0]})' for name in banned[:3])}" if banned else ""))

    # MACROS, PINS, POWER GRID, OUTLINE
    macros = {name: cell for name, cell in frozen.items() if fnmatch.fnmatch(cell[0], args.macros)}
    shifted = sorted(name for name, cell in macros.items() if eco.get(name) != cell)
    verdict("macros", macros and not shifted,
            f"{len(macros)} macros" + (f", {len(shifted)} moved or changed: {', '.join(shifted[:3])}" if shifted else " where they were"))
    changed = sorted(name for name in set(frozen_pins) | set(eco_pins) if frozen_pins.get(name) != eco_pins.get(name))
    verdict("pins", frozen_pins and not changed,
            f"{len(frozen_pins)} pins" + (f", {len(changed)} changed: {', '.join(changed[:3])}" if changed else " unchanged"))
    changed = sorted(name for name in set(frozen_grid) | set(eco_grid) if frozen_grid.get(name) != eco_grid.get(name))
    verdict("grid", frozen_grid and not changed,
            f"{len(frozen_grid)} supply nets" + (f", wiring changed on {', '.join(changed)}" if changed else ", wiring unchanged"))
    verdict("outline", frozen_die == eco_die, eco_die)

    if failed:
        print(f"eco_count: {len(failed)} failed: {' '.join(failed)}")
        sys.exit(1)
    print("eco_count: within the budget, no banned cell, macros, pins and grid kept")


if __name__ == "__main__":
    main()
