#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# heap_cells.py : heap cells by function
# -----------------------------------------------------------------------------
"""Usage: heap_cells.py --netlist NETLIST [--table FILE]

Counts the logic cells of u_heap in a flat synthesized netlist by the group
of registers that each cell feeds. A register belongs to the group of its
name below, and an unnamed cell takes the group of the nearest named cell or
SRAM that it feeds, as scripts/cell_count.py does for units. Exit status 1
when the netlist cannot be read or a heap register matches no group.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

HEAP = "u_heap."
OTHER = "(other units)"

GROUPS = [
    ("Level registers",     r"flop_q"),
    ("Words in flight",     r"stage_word_q|stage_address_q|read_address_q|read_valid_q|read_stage_q|u_level\d"),
    ("Keys in flight",      r"stage_carry_q|entry_key_q"),
    ("Compare results",     r"compare_q"),
    ("Control",             r"phase_q|count_q|size_q|hole_q|entry_valid_q|entry_op_q|entry_size_q|"
                            r"stage_valid_q|stage_op_q|stage_node_q|stage_size_q|fill_state_q|u_clock_gate"),
    ("Outputs",             r"ext_wait_q|ext_valid_q|ext_empty_q|ext_key_q|offer_valid_q|offer_admitted_q"),
]


class Miss(Exception):
    pass


def group_of(name):
    if not name.startswith(HEAP):
        head = name.split(".")[0]
        return OTHER if head.startswith("u_") and "." in name else None
    register = name[len(HEAP):]
    for group, pattern in GROUPS:
        if re.match(rf"({pattern})(\b|\[|\.|_)", register):
            return group
    raise Miss(f"heap register {name} matches no group")


def main():
    parser = argparse.ArgumentParser(description="Heap cells by function")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--table", default=None, help="where the table is written")
    args = parser.parse_args()

    try:
        outputs = cell_count.output_pins()
        cells, ports = cell_count.read_netlist(args.netlist)
        for name, _, _ in cells:
            group_of(name)
        cell_count.unit_of = group_of
        groups = cell_count.assign_units(cells, ports, outputs)
    except (Miss, cell_count.Miss) as miss:
        print(f"MISS {miss}")
        return 1

    logic = collections.Counter()
    registers = collections.Counter()
    for (name, master, _), group in zip(cells, groups):
        if group == OTHER or group == cell_count.TOP or not (name.startswith(HEAP) or group in dict(GROUPS)):
            continue
        if cell_count.MACRO.match(master) or cell_count.PHYSICAL.match(master) or cell_count.EXCLUDED.match(master):
            continue
        logic[group] += 1
        if re.match(r"^(DFF|SDF)", master):
            registers[group] += 1

    total = sum(logic.values())
    width = max(len(group) for group, _ in GROUPS) + 2
    rule = f"{'=' * width} {'=' * 8} {'=' * 9} {'=' * 6}"
    lines = [rule, f"{'Group':<{width}} {'Cells':>8} {'Registers':>9} {'Share':>6}", rule]
    for group, _ in GROUPS:
        lines.append(f"{group:<{width}} {logic[group]:>8,} {registers[group]:>9,} {logic[group] / total:>6.1%}")
    lines += [rule, f"{'Total':<{width}} {total:>8,} {sum(registers.values()):>9,} {'':>6}", rule]
    print(f"Cells of u_heap in {args.netlist} by the registers that they feed:")
    print("\n".join(lines))
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
