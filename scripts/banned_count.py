#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# banned_count.py : banned masters in a netlist or DEF
# -----------------------------------------------------------------------------
"""Usage: banned_count.py --banned LIST DESIGN [--table FILE]

Counts the instances of every master in a DEF or Verilog netlist and lists
those whose master is on the banned list. Exit status 1 when any banned
instance is found, or when the list or the design cannot be read.
"""

import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit("no COMPONENTS section in the DEF")
    masters = collections.Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"cannot parse component '{statement.strip()[:80]}'")
        masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        sys.exit(f"COMPONENTS declares {section.group(1)}, found {sum(masters.values())}")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = collections.Counter()
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match is None:
            sys.exit(f"cannot parse '{' '.join(words)[:80]}'")
        masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--table")
    parser.add_argument("design")
    arguments = parser.parse_args()

    for path in (arguments.banned, arguments.design):
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")
    banned = [line.strip() for line in open(arguments.banned) if line.strip()]
    if not banned:
        sys.exit(f"{arguments.banned} lists no cell")

    text = open(arguments.design).read()
    masters = def_masters(text) if arguments.design.endswith(".def") else verilog_masters(text)
    if not masters:
        sys.exit(f"no instance found in {arguments.design}")

    found = {name: masters[name] for name in banned if masters.get(name)}
    lines = [f"{'master':34s} {'instances':>9s}"]
    lines += [f"{name:34s} {count:9d}" for name, count in sorted(found.items())]
    lines.append(f"{'total':34s} {sum(found.values()):9d}")
    lines.append(f"{sum(masters.values())} instances of {len(masters)} masters read from {arguments.design}")
    report = "\n".join(lines)
    print(report)
    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write(report + "\n")

    if found:
        print(f"MISS {sum(found.values())} banned instances of {len(found)} masters")
        sys.exit(1)
    print("no banned master")


if __name__ == "__main__":
    main()
