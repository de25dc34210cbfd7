#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top_model_check.py : port slack of the timing models against sign-off
# -----------------------------------------------------------------------------
"""Compares the worst slack of each port group at the top with sign-off.

Sign-off's table has one row an endpoint, with its worst path. An output
group takes the rows whose endpoint is one of its ports and so sees every
output path. An input group takes the rows whose startpoint is one of its
inputs, and so sees an input only where it is an endpoint's worst
startpoint. Its figure is a bound that the top may read below but never
above, and the block session on the hand-off netlist, which sees every
input path, must then agree with the top.
"""

import argparse
import os
import re
import sys

# Twice the largest difference on release 1.2.1's views (2.6 ps, on input
# groups, where the top's driver loads the model's pin capacitance in place
# of the routed net). The faults met while the check was built were larger:
# 7 ps of input driver, 13 ps of clock driver, 34 ps of missing derate on
# the clock-to-output arcs and 45 ps between a reference register's early
# and late arrival.
TOLERANCE_PS = 5.0

MISSING = "missing"
CORNERS = {"ss": ("SS", "setup", "max"), "ff": ("FF", "hold", "min")}
SLACK_LINE = re.compile(r"^(\S+) slack (setup|hold) (input|output) (\S+) "
                        r"(?:(none)|(-?[0-9.]+) (\S+) (\S+))$")


class CheckFailure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def slack_value(match):
    return None if match.group(5) else float(match.group(6))


def read_top(path, corner, check, misses):
    """Ports, groups and abstract pins from one corner's top session."""
    ports = {}
    groups = {}
    done = False
    prefix = f"top_model {corner} "
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("top_model "):
            continue
        if not line.startswith(prefix):
            raise CheckFailure(f"{path}:{number}: line of another corner: '{line}'")
        words = line.split()
        match = SLACK_LINE.match(line[len("top_model "):])
        if words[2] == "port" and len(words) == 6 and words[4] in ("input", "output"):
            ports[words[3]] = (words[4], words[5])
        elif words[2] == "slack" and match and match.group(2) == check:
            groups[(match.group(3), match.group(4))] = slack_value(match)
        elif words[2] in ("abstract_pin", "model_pin") and words[4:7] == ["missing", "from", "the"] and \
                len(words) == 8:
            owner = words[2].split("_")[0]
            misses.append(f"{corner}: pin {words[3]} of the {owner} is missing from the {words[7]}")
        elif re.fullmatch(r"worst setup -?[0-9.]+ hold -?[0-9.]+", " ".join(words[2:])):
            pass
        elif words[2:] == ["done"]:
            done = True
        else:
            raise CheckFailure(f"{path}:{number}: cannot parse '{line}'")
    for what, found in (("port lines", ports), ("group slack lines", groups)):
        if not found:
            raise CheckFailure(f"{path}: no {what}")
    if not done:
        raise CheckFailure(f"{path}: the session did not finish")
    return ports, groups


def read_block(path, corner, check):
    """Input groups and the worst slack behind port drivers of the block session."""
    groups = {}
    worst = None
    done = False
    prefix = f"top_constraints {corner} "
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("top_constraints "):
            continue
        if not line.startswith(prefix):
            raise CheckFailure(f"{path}:{number}: line of another corner: '{line}'")
        rest = line[len(prefix):]
        match = SLACK_LINE.match(rest)
        drivers = re.fullmatch(r"block with port drivers setup (-?[0-9.]+) hold (-?[0-9.]+)", rest)
        if rest.startswith("block slack "):
            if not match or match.group(2) != check or match.group(3) != "input":
                raise CheckFailure(f"{path}:{number}: cannot parse '{line}'")
            groups[match.group(4)] = slack_value(match)
        elif drivers:
            worst = float(drivers.group(1 if check == "setup" else 2))
        elif rest == "done":
            done = True
        elif re.match(r"(block setup|reference|bound|wrote) ", rest):
            pass
        else:
            raise CheckFailure(f"{path}:{number}: cannot parse '{line}'")
    if not groups:
        raise CheckFailure(f"{path}: no block slack lines")
    if worst is None:
        raise CheckFailure(f"{path}: no slack with port drivers")
    if not done:
        raise CheckFailure(f"{path}: the session did not finish")
    return groups, worst


def read_views(path, corner, check):
    """The views session's own worst slack with the port drivers."""
    pattern = re.compile(rf"^handoff {corner} with port drivers setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps$")
    for line in read_lines(path):
        match = pattern.match(line)
        if match:
            return float(match.group(1 if check == "setup" else 2))
    raise CheckFailure(f"{path}: no 'handoff {corner} with port drivers' line")


def read_signoff(path, corner, side, top_ports, misses):
    """Group figures of sign-off's table, grouped as the top groups its ports."""
    ports = {}
    rows = []
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "inout") or fields[5] not in ("0", "1"):
                raise CheckFailure(f"{path}:{number}: cannot parse port row")
            ports[fields[1]] = (fields[2], fields[5] == "1")
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CheckFailure(f"{path}:{number}: cannot parse slack row")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise CheckFailure(f"{path}:{number}: cannot parse slack '{fields[4]}'")
            if fields[1] == side:
                rows.append((slack, fields[5], fields[6]))
        elif kind == "end":
            ended = True
    if not ports:
        raise CheckFailure(f"{path}: no port rows")
    if not rows:
        raise CheckFailure(f"{path}: no {side} slack rows")
    if not ended:
        raise CheckFailure(f"{path}: no end row, so the table is cut short")

    # Both sides must hold the same signal ports.
    for port, (direction, clock) in sorted(ports.items()):
        if clock:
            continue
        if port not in top_ports:
            misses.append(f"{corner}: port {port} of sign-off is not a port of the top")
        elif top_ports[port][0] != direction:
            misses.append(f"{corner}: port {port} is an {direction} in sign-off and an {top_ports[port][0]} at the top")
    for port in sorted(set(top_ports) - set(ports)):
        misses.append(f"{corner}: port {port} of the top is not a port in sign-off")

    # A group with ports but no row has no timed path, such as a false path.
    groups = {(direction, group): None for port, (direction, group) in top_ports.items() if port in ports}
    for slack, endpoint, startpoint in rows:
        for port, direction in ((endpoint, "output"), (startpoint, "input")):
            if port in top_ports and port in ports and ports[port][0] == direction:
                key = (direction, top_ports[port][1])
                groups[key] = slack if groups[key] is None else min(slack, groups[key])
    return groups


def fmt(value):
    if value is None or value == MISSING:
        return value or "none"
    return f"{value:.1f}"


def compare(corner, check, top, block, signoff, misses):
    """Rows of the table for one corner, with the misses found."""
    label = f"{corner.upper()} {check}"
    rows = []
    keys = set(top) | set(signoff) | {("input", group) for group in block}
    for direction, group in sorted(keys, key=lambda key: (key[1], key[0])):
        name = f"{group} {direction}"
        sides = {"top": top.get((direction, group), MISSING),
                 "sign-off": signoff.get((direction, group), MISSING)}
        if direction == "input":
            sides["block session"] = block.get(group, MISSING)
        top_value, signoff_value = sides["top"], sides["sign-off"]
        block_value = sides.get("block session")
        row = [label, group, direction, top_value, block_value, signoff_value, None]

        absent = [side for side, value in sides.items() if value == MISSING]
        untimed = [side for side, value in sides.items() if value is None]
        if absent:
            misses.append(f"{label} {name}: missing from the {' and the '.join(absent)}")
            rows.append(row + ["missing"])
            continue
        if untimed:
            if len(untimed) < len(sides):
                misses.append(f"{label} {name}: no path at the {' and the '.join(untimed)}")
                rows.append(row + ["timed on one side only"])
            else:
                rows.append(row + ["no path on any side"])
            continue

        difference = top_value - signoff_value
        row[6] = difference
        note = "agrees"
        if direction == "output" and abs(difference) > TOLERANCE_PS:
            misses.append(f"{label} {name}: top {top_value:.1f} ps, sign-off {signoff_value:.1f} ps, "
                          f"differs by {difference:+.1f} ps")
            note = "differs"
        elif direction == "input" and difference > TOLERANCE_PS:
            misses.append(f"{label} {name}: top {top_value:.1f} ps, sign-off {signoff_value:.1f} ps, "
                          f"above by {difference:+.1f} ps")
            note = "above sign-off"
        elif direction == "input" and abs(top_value - block_value) > TOLERANCE_PS:
            misses.append(f"{label} {name}: top {top_value:.1f} ps, block session {block_value:.1f} ps, "
                          f"differs by {top_value - block_value:+.1f} ps")
            note = "differs from block"
        elif difference < -TOLERANCE_PS:
            note = "below sign-off, which hides it; block agrees"
        rows.append(row + [note])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the top's port slack with sign-off.")
    parser.add_argument("--dir", required=True, help="folder of the top and block sessions' logs")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the hand-off layout")
    parser.add_argument("--views", required=True, help="hand-off views folder")
    args = parser.parse_args()

    misses = []
    table = []
    sessions = []
    try:
        for corner, (suffix, check, side) in CORNERS.items():
            top_ports, top = read_top(os.path.join(args.dir, f"top_{corner}.log"), corner, check, misses)
            block, block_worst = read_block(os.path.join(args.dir, f"constraints_{corner}.log"), corner, check)
            views_worst = read_views(os.path.join(args.views, "work", f"views_{corner}.log"), corner, check)
            signoff = read_signoff(os.path.join(args.signoff, "timing", "func", suffix, "sta.tsv"),
                                   corner, side, top_ports, misses)
            table += compare(corner, check, top, block, signoff, misses)

            # The block session must read the layout as the views session did.
            difference = block_worst - views_worst
            sessions.append((f"{corner.upper()} {check}", block_worst, views_worst, difference))
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{corner.upper()} {check}: block session {block_worst:.1f} ps, views session "
                              f"{views_worst:.1f} ps, differs by {difference:+.1f} ps")
    except CheckFailure as failure:
        print(f"TOP MODEL FAIL: {failure}")
        sys.exit(1)

    print(f"Worst slack by port group in ps, tolerance {TOLERANCE_PS:.1f} ps")
    print(f"{'Check':<9} {'Group':<9} {'Dir':<7} {'Top':>8} {'Block':>8} {'Sign-off':>9} {'Top-SO':>7}  Verdict")
    for label, group, direction, top_value, block_value, signoff_value, difference, note in table:
        block_text = "-" if block_value is None and direction == "output" else fmt(block_value)
        difference_text = "-" if difference is None else f"{difference:+.1f}"
        print(f"{label:<9} {group:<9} {direction:<7} {fmt(top_value):>8} {block_text:>8} "
              f"{fmt(signoff_value):>9} {difference_text:>7}  {note}")
    print("Sign-off's input figures see an input only where it is an endpoint's worst startpoint.")
    print("The block session times every input path of the hand-off netlist.")
    print()
    print("Worst slack of the whole block behind its port drivers in ps")
    print(f"{'Check':<9} {'Block session':>14} {'Views session':>14} {'Difference':>11}")
    for label, block_worst, views_worst, difference in sessions:
        print(f"{label:<9} {block_worst:>14.2f} {views_worst:>14.1f} {difference:>+11.2f}")
    print()

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        more = f" and {len(misses) - 1} more" if len(misses) > 1 else ""
        print(f"TOP MODEL FAIL: {misses[0]}{more}")
        sys.exit(1)
    print("TOP MODEL PASS")


if __name__ == "__main__":
    main()
