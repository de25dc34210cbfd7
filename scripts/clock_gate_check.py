#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_gate_check.py : test enables and reach of the clock gates
# -----------------------------------------------------------------------------
"""Usage: clock_gate_check.py --netlist NETLIST [--table FILE]

Every clock gate must take its test enable from the scan_en port, through
buffers and an even number of inverters, and must clock at least one
register. Exit status 1 on a miss, a netlist that cannot be read, or a
netlist without clock gates.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import Miss, read_netlist  # noqa: E402

GATE = re.compile(r"^ICGx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
TEST_PORT = "scan_en"


def first_net(pins, name):
    nets = pins.get(name) or []
    return nets[0].lstrip("\\") if nets else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", help="file for the gates by unit")
    arguments = parser.parse_args()

    try:
        cells, _ = read_netlist(arguments.netlist)
    except Miss as miss:
        print(f"MISS {miss}")
        sys.exit(1)

    # Driver of each net, and the clock pins behind each net
    driver = {}
    followers = collections.defaultdict(list)
    clocked = collections.Counter()
    for name, master, pins in cells:
        if BUFFER.match(master) or INVERTER.match(master):
            driver[first_net(pins, "Y")] = (master, first_net(pins, "A"))
        elif GATE.match(master):
            driver[first_net(pins, "GCLK")] = (master, None)
        if REGISTER.match(master):
            clocked[first_net(pins, "CLK")] += 1
    for net_out, (_, net_in) in driver.items():
        followers[net_in].append(net_out)

    misses = []
    units = collections.Counter()
    gates = 0
    for name, master, pins in cells:
        if not GATE.match(master):
            continue
        gates += 1
        units[name.split(".")[0] if "." in name else "(synthesis)"] += 1

        # Test enable back to the port
        net, inversions, steps = first_net(pins, "SE"), 0, 0
        while net in driver and driver[net][1] and steps < 64:
            master_behind, net = driver[net][0], driver[net][1]
            inversions += 1 if INVERTER.match(master_behind) else 0
            steps += 1
        if net != TEST_PORT or inversions % 2:
            misses.append(f"{name}: test enable from {net}" + (" inverted" if inversions % 2 else ""))

        # Registers behind the gate, through the clock buffers
        reached, queue, seen = 0, [first_net(pins, "GCLK")], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            reached += clocked[current]
            queue.extend(followers[current])
        if not reached:
            misses.append(f"{name}: clocks no register")

    if not gates:
        misses.append("no clock gates in the netlist")
    lines = [f"clock_gates {gates}"] + [f"{unit:<14} {count}" for unit, count in sorted(units.items())]
    if arguments.table:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"CLOCK GATE CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print(f"CLOCK GATE CHECK PASS: {gates} gates with the test enable on {TEST_PORT}")


if __name__ == "__main__":
    main()
