#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Side edges run north to south and the north and south edges west to east, as the floorplan lists them
EDGES = ("north", "east", "south", "west")
DESCENDING = {"north": False, "south": False, "east": True, "west": True}

PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "PLACED", "FIXED", "COVER"}
SKIPPED_KEYWORDS = {
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
    "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}
SUPPLY_USES = {"POWER", "GROUND"}


# A pin shape turned about the pin's origin
def orient(box, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        return None
    points = [turns[orientation](x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Each statement of a section as its tokens, with the line that each token stands on
def statements(text, first_line):
    current = []
    for number, line in enumerate(text.splitlines(), first_line):
        for token in line.split():
            current.append((token, number))
            if token == ";":
                yield current
                current = []
    if current:
        yield current


def read_pins(path, faults):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if units:
        units = int(units.group(1))
    else:
        faults.append("unparsed: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA ([^;]*);", text, re.MULTILINE)
    if die:
        numbers = re.findall(r"-?\d+", die.group(1))
        if len(numbers) == 4:
            die = tuple(int(number) for number in numbers)
        else:
            faults.append("unparsed: DIEAREA is not a rectangle")
            die = None
    else:
        faults.append("unparsed: no DIEAREA")

    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS\b", text, re.MULTILINE | re.DOTALL)
    if not section:
        faults.append("unparsed: no PINS section")
        return die, units, []
    declared = int(section.group(1))
    first_line = text.count("\n", 0, section.start(2)) + 1
    pins = []
    for statement in statements(section.group(2), first_line):
        if statement[0][0] != "-":
            words = " ".join(token for token, _ in statement[:6])
            faults.append(f"unparsed: line {statement[0][1]}: {words}")
            continue
        pin = parse_pin(statement, faults)
        if pin is not None:
            pins.append(pin)
    if declared != len(pins):
        faults.append(f"count: PINS declares {declared} pins, {len(pins)} were read")
    return die, units, pins


def parse_pin(statement, faults):
    words = [token for token, _ in statement]
    line = statement[0][1]
    pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": [], "placed": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
            continue
        if word == "NET":
            index += 2
        elif word == "SPECIAL" or word == "PORT":
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "LAYER":
            match = re.match(r"(\S+) (?:MASK \d+ )?(?:(?:SPACING|DESIGNRULEWIDTH) \d+ )?"
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words[index + 1:index + 14]))
            if not match:
                faults.append(f"unparsed: line {line}: LAYER of pin {pin['name']}")
                return None
            layer, *numbers = match.groups()
            pin["shapes"].append((layer, tuple(int(number) for number in numbers)))
            index += 1 + len(match.group(0).split())
        elif word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                faults.append(f"unparsed: line {line}: placement of pin {pin['name']}")
                return None
            pin["placed"].append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            index += 6
        elif word in SKIPPED_KEYWORDS:
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        else:
            faults.append(f"unparsed: line {line}: {word} in pin {pin['name']}")
            return None
    return pin


# Supply pins are straps across the block, not edge pins, so only signal pins get a row
def place_pins(die, units, pins, faults):
    left, bottom, right, top = die
    rows = []
    shapes_by_layer = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        name = pin["name"]
        if not pin["placed"]:
            faults.append(f"unplaced: pin {name} has no place")
            continue
        if len(pin["shapes"]) != len(pin["placed"]):
            faults.append(f"unparsed: pin {name} has {len(pin['shapes'])} shapes and {len(pin['placed'])} places")
            continue
        for (layer, box), (x, y, orientation) in zip(pin["shapes"], pin["placed"]):
            turned = orient(box, orientation)
            if turned is None:
                faults.append(f"unparsed: pin {name} has orientation {orientation}")
                continue
            x1, y1, x2, y2 = turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y
            touching = [edge for edge, hit in zip(EDGES, (y2 == top, x2 == right, y1 == bottom, x1 == left)) if hit]
            if not touching:
                faults.append(f"off-edge: pin {name} at ({x / units:.3f}, {y / units:.3f}) touches no edge of the die")
                continue
            if len(touching) > 1:
                faults.append(f"corner: pin {name} touches the {' and '.join(touching)} edges")
                continue
            edge = touching[0]
            along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
            rows.append((edge, name, layer, along / units, pin["direction"].lower()))
            shapes_by_layer.setdefault(layer, []).append((x1, y1, x2, y2, name))
    for layer, shapes in shapes_by_layer.items():
        shapes.sort()
        for index, (x1, y1, x2, y2, name) in enumerate(shapes):
            for other in shapes[index + 1:]:
                if other[0] >= x2:
                    break
                if other[1] < y2 and other[3] > y1 and other[4] != name:
                    faults.append(f"overlap: pins {name} and {other[4]} overlap on {layer}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="pin order table of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("table")
    arguments = parser.parse_args()

    faults = []
    die, units, pins = read_pins(arguments.def_file, faults)
    rows = place_pins(die, units, pins, faults) if die and units else []
    if not rows and not faults:
        faults.append("count: no signal pins")

    if faults:
        if os.path.exists(arguments.table):
            os.remove(arguments.table)
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"pin order of {arguments.def_file}: {len(faults)} faults, no table written")
        return 1

    lines = [f"{'edge':<6} {'order':>5}  {'pin':<24} {'layer':<6} {'position_um':>12}  direction"]
    counts = {}
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row[0] == edge), key=lambda row: row[3], reverse=DESCENDING[edge])
        counts[edge] = len(on_edge)
        for order, (_, name, layer, along, direction) in enumerate(on_edge, 1):
            lines.append(f"{edge:<6} {order:>5}  {name:<24} {layer:<6} {along:>12.3f}  {direction}")
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    print(f"pin order of {arguments.def_file}: {len(rows)} signal pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
