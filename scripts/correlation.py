#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The flow's timing report by mode and corner against the sign-off run's figures
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
LINE = re.compile(r"^(\w+)\s+(slow|fast)\s+all\s+setup\s+(-?[0-9.]+)\s+hold\s+(-?[0-9.]+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    parser.add_argument("flow_reports", nargs="+")
    parser.add_argument("--limit-ps", type=float, default=50.0)
    args = parser.parse_args()
    try:
        figures = json.load(open(args.report_json))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the sign-off figures in {args.report_json}: {error}")
    rows = []
    for path in args.flow_reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = [LINE.match(line) for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            fail(f"{path}: {len(found)} summary lines, one expected")
        mode, corner, setup, hold = found[0].groups()
        for check, flow_value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                fail(f"the sign-off run has no figure {key}")
            rows.append((mode, CORNERS[corner], check, flow_value, figures[key]))
    print(f"{'mode':6} {'corner':14} {'check':6} {'flow ns':>9} {'sign-off ns':>12} {'difference ps':>14}")
    worst = 0.0
    for mode, corner, check, flow_value, signoff_value in rows:
        difference = 1000.0 * (flow_value - signoff_value)
        worst = max(worst, abs(difference))
        print(f"{mode:6} {corner:14} {check:6} {flow_value:9.3f} {signoff_value:12.3f} {difference:14.0f}")
    print(f"largest difference {worst:.0f} ps against {args.limit_ps:.0f} ps")
    if worst > args.limit_ps:
        sys.exit(1)


if __name__ == "__main__":
    main()
