#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_endpoints.py : worst endpoints of a sign-off run's timing table
# -----------------------------------------------------------------------------
"""Lists the worst setup endpoints at SS and hold endpoints at FF.

Reads the slack rows of sign-off's timing tables (timing/MODE/CORNER/sta.tsv:
check, kind, flag, slack in ns, endpoint, startpoint) of one mode. With
--compare, each endpoint's slack in a second run is given beside it.
"""

import argparse
import os
import sys


def fail(message):
    print(f"WORST ENDPOINTS FAIL: {message}")
    sys.exit(1)


def slacks(folder, mode, corner, check):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) < 7:
                fail(f"{path}:{number}: cannot parse slack row")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: cannot parse slack")
            endpoint = fields[5]
            if endpoint not in found or slack < found[endpoint][0]:
                found[endpoint] = (slack, fields[6])
    if not found:
        fail(f"{path} has no {check} slack rows")
    return found


def unit(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--compare", help="a second run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    for check, corner, label in (("max", "SS", "setup"), ("min", "FF", "hold")):
        rows = slacks(options.run, options.mode, corner, check)
        other = slacks(options.compare, options.mode, corner, check) if options.compare else {}
        worst = sorted(rows.items(), key=lambda item: item[1][0])[:options.count]
        for endpoint, (slack, start) in worst:
            before = f"{other[endpoint][0]:7.1f}" if endpoint in other else "      -"
            print(f"{label:<6} {corner} {slack:7.1f} {before}  {unit(endpoint):<11} "
                  f"{start.rsplit('/', 1)[0]} -> {endpoint}")


if __name__ == "__main__":
    main()
