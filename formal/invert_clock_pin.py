import argparse
import re
import sys
from pathlib import Path

INVERTER = "sky130_fd_sc_hd__clkinv_1"


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("out")
    parser.add_argument("--pin", default="CLK")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    head = re.compile(rf"^\s*\w+\s+{re.escape(escaped(args.instance))}\s*\(", re.MULTILINE)
    found = list(head.finditer(text))
    if len(found) != 1:
        print(f"FAIL {args.instance}: {len(found)} instances in {args.netlist}, expected one")
        sys.exit(1)
    start = found[0].end()
    end = text.index(");", start)
    pin = re.compile(rf"\.{args.pin}\(([^()]*)\)")
    connections = pin.findall(text, start, end)
    if len(connections) != 1:
        print(f"FAIL {args.instance}: no pin {args.pin}")
        sys.exit(1)
    net = connections[0].strip()

    # The inverter sits at the pin, so its input net keeps its parasitics and its output has none
    inverted = "mutant_clock_inverted"
    body = pin.sub(f".{args.pin}({inverted})", text[start:end], count=1)
    cell = (f" wire {inverted};\n {INVERTER} mutant_clock_inverter (.A({net}),\n    .Y({inverted}));\n")
    line_start = text.rindex("\n", 0, found[0].start()) + 1
    text = text[:line_start] + cell + text[line_start:start] + body + text[end:]
    Path(args.out).write_text(text)
    print(f"{args.instance}/{args.pin} now driven by {INVERTER} from {net}")


if __name__ == "__main__":
    main()
