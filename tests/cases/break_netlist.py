#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, read_netlist, trace  # noqa: E402


def statement_span(text, name):
    written = name if re.fullmatch(r"\w+", name) else "\\" + name
    match = re.search(r"\s" + re.escape(written) + r"\s+\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), text.index(";", match.start())


def pin_pattern(pin):
    return r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)"


def get_pin(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(pin_pattern(pin), text[start:end])
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(pin_pattern(pin), lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def flop_driving(port, cells, pins):
    drivers = {}
    for name, connections in pins.items():
        for pin in ("X", "Y", "Q", "Q_N"):
            if pin in connections:
                drivers[connections[pin]] = name
    net = port
    while net in drivers:
        name = drivers[net]
        if SCAN_FLOP.match(cells[name]):
            return name
        if not (BUFFER.match(cells[name]) or INVERTER.match(cells[name])):
            break
        net = pins[name]["A"]
    sys.exit(f"no flop drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-enable", "drop-flop", "drop-reset"])
    parser.add_argument("target", help="chain number, or the output port of drop-reset")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    cells, pins, sinks = read_netlist(arguments.netlist)

    # The fault goes halfway along the chain, away from the ports
    if arguments.fault in ("cut-enable", "drop-flop"):
        flops, _, fault = trace(int(arguments.target), cells, pins, sinks)
        if fault or len(flops) < 3:
            sys.exit(f"chain {arguments.target} cannot be traced in the good netlist")
        middle = len(flops) // 2

    if arguments.fault == "cut-enable":
        # The flop captures its functional input in the shift
        broken = flops[middle]
        text = set_pin(text, broken, "SCE", "1'b0")
    elif arguments.fault == "drop-flop":
        # The chain closes around the flop, which then sits on no chain
        broken = flops[middle]
        text = set_pin(text, flops[middle + 1], "SCD", get_pin(text, flops[middle - 1], "Q"))
        text = set_pin(text, broken, "SCD", "1'b0")
    else:
        broken = flop_driving(arguments.target, cells, pins)
        pin = "RESET_B" if "RESET_B" in pins[broken] else "SET_B"
        if pin not in pins[broken]:
            sys.exit(f"{broken} has no reset")
        text = set_pin(text, broken, pin, "1'b1")

    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{arguments.fault} on {arguments.target}: {broken}")


if __name__ == "__main__":
    main()
