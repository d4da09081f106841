#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE reply_latency_cycles (\d+)\s*$")


# A run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS
def read_run(log):
    verdicts = []
    figures = []
    with open(log, errors="replace") as stream:
        for line in stream:
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line.strip())
            match = FIGURE.match(line)
            if match:
                figures.append(int(match.group(1)))
    return verdicts, figures


def main():
    parser = argparse.ArgumentParser(description="reply latency of the testbench runs on a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--runs", required=True, help="lines of run name, exit status and log")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    rows = []
    with open(arguments.runs) as stream:
        runs = [line.split() for line in stream if line.strip()]
    if not runs:
        faults.append("no runs")
    for fields in runs:
        if len(fields) != 3:
            faults.append(f"unparsed run line: {' '.join(fields)}")
            continue
        name, status, log = fields
        if not os.path.exists(log):
            faults.append(f"{name}: no log {log}")
            continue
        verdicts, figures = read_run(log)
        passed = status == "0" and verdicts and verdicts[-1] == "BENCH PASS"
        if not passed:
            last = verdicts[-1] if verdicts else "no verdict"
            faults.append(f"{name}: exit {status}, {last}")
        figure = max(figures) if figures else None
        rows.append((name, "pass" if passed else "fail", figure))

    figures = [(figure, name) for name, _, figure in rows if figure is not None]
    if not figures:
        faults.append("no run printed reply_latency_cycles")
    worst = None
    for figure, name in figures:
        if worst is None or figure > worst[0]:
            worst = (figure, name)
    if worst and worst[0] > arguments.limit:
        faults.append(f"reply latency {worst[0]} cycles in {worst[1]}, over the limit of {arguments.limit}")

    lines = [f"netlist {arguments.netlist}", "", f"{'run':<24} {'verdict':<8} reply_latency_cycles"]
    for name, verdict, figure in rows:
        lines.append(f"{name:<24} {verdict:<8} {'-' if figure is None else figure}")
    lines.append("")
    if worst:
        lines.append(f"worst reply latency {worst[0]} cycles ({worst[1]}), limit {arguments.limit}, "
                     f"netlist {os.path.basename(arguments.netlist)}")
    lines.extend(f"FAIL {fault}" for fault in faults)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if faults:
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
