#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_count.py : logic cells per unit and SLVT share
# -----------------------------------------------------------------------------
"""Usage: cell_count.py --netlist NETLIST [--slvt NETLIST ...] [--table FILE]

Exit status 1 when a netlist is missing or cannot be parsed, or when its
SLVT share exceeds 28%. The cell count is compared with the requirements'
"about 50,000 standard cells" before scan and buffering, taken as met within
10%; a miss is printed and listed in signoff/pending (own:cells:count), and
does not change the exit status.
"""

import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
TARGET_CELLS = 50000
TARGET_TOLERANCE = 0.10
SLVT_LIMIT = 0.28

MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
EXCLUDED = re.compile(r"^(BUF|HB|INV|CKINV|TIEHI|TIELO)\w*_ASAP7_75t_")
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
TOP = "(top level)"

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)
SKIPPED = re.compile(r"^(module\s|input\s|output\s|inout\s|wire\s|assign\s)")


class Miss(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path):
    """Instances as name, master and pin-to-net map."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = []
    ports = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
        if statement.startswith("output"):
            names = re.sub(r"^output\s+(\[\d+:\d+\]\s*)?", "", statement)
            ports.update(name.strip() for name in names.split(","))
        if SKIPPED.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Miss(f"{path}: cannot parse '{' '.join(statement.split())[:80]}'")
        master, name, body = match.groups()
        pins = {}
        position = 0
        for pin in PIN.finditer(body):
            if pin.start() != position:
                break
            nets = pin.group(2).strip().strip("{}").split(",")
            pins[pin.group(1)] = [net.strip() for net in nets if net.strip()]
            position = pin.end()
        if body[position:].strip():
            raise Miss(f"{path}: cannot parse the pins of {name.strip()}")
        cells.append((name.strip().lstrip("\\"), master, pins))
    if modules != 1 or not cells:
        raise Miss(f"{path}: {modules} modules and {len(cells)} cells, expected one flat module")
    return cells, ports


def output_pins():
    """Output pin names of every kit cell, by master name without its flavor."""
    outputs = {}
    files = glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))
    if not files:
        raise Miss(f"no cell models in {CELL_MODELS}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_R\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            names = re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M)
            outputs[match.group(1) + "_"] = {name.strip() for part in names for name in part.split(",")}
    return outputs


# =============================================================================
# Units
# =============================================================================

def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else None


def assign_units(cells, ports, outputs):
    """Unit of every cell. Named cells keep their prefix, and an unnamed cell
    takes the unit of the nearest named cell or output port that it feeds."""
    driver = {}
    for index, (name, master, pins) in enumerate(cells):
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        match = FLAVOR.match(master)
        if not match or match.group(1) not in outputs:
            raise Miss(f"no pin directions for cell {master} ({name})")
        for pin in outputs[match.group(1)]:
            for net in pins.get(pin, []):
                driver[net] = index

    units = [unit_of(name) for name, _, _ in cells]
    queue = collections.deque(index for index, unit in enumerate(units) if unit)
    port_nets = set()
    for index, (name, master, pins) in enumerate(cells):
        if units[index] is None and not MACRO.match(master):
            match = FLAVOR.match(master)
            if match and any(net.split("[")[0] in ports
                             for pin in outputs.get(match.group(1), ()) for net in pins.get(pin, [])):
                port_nets.add(index)
    for index in sorted(port_nets):
        units[index] = TOP
        queue.append(index)

    while queue:
        index = queue.popleft()
        name, master, pins = cells[index]
        match = FLAVOR.match(master)
        own_outputs = outputs.get(match.group(1), set()) if match else set()
        for pin, nets in pins.items():
            if pin in own_outputs:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and units[source] is None:
                    units[source] = units[index]
                    queue.append(source)
    return [unit or "(feeds no register)" for unit in units]


# =============================================================================
# Counts
# =============================================================================

def count_cells(cells, ports, outputs):
    units = assign_units(cells, ports, outputs)
    logic = collections.Counter()
    registers = collections.Counter()
    skipped = collections.Counter()
    for (name, master, _), unit in zip(cells, units):
        if MACRO.match(master):
            skipped["macros"] += 1
        elif PHYSICAL.match(master):
            skipped["physical cells"] += 1
        elif EXCLUDED.match(master):
            skipped["buffers, inverters and ties"] += 1
        else:
            logic[unit] += 1
            if re.match(r"^(DFF|SDF)", master):
                registers[unit] += 1
    return logic, registers, skipped


def slvt_share(cells):
    standard = [master for _, master, _ in cells if not MACRO.match(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    return slvt, len(standard)


def table(logic, registers, skipped):
    total = sum(logic.values())
    width = max(len(unit) for unit in logic) + 2
    rule = f"{'=' * width} {'=' * 8} {'=' * 9} {'=' * 6}"
    lines = [rule, f"{'Unit':<{width}} {'Cells':>8} {'Registers':>9} {'Share':>6}", rule]
    for unit in sorted(logic, key=lambda unit: (-logic[unit], unit)):
        lines.append(f"{unit:<{width}} {logic[unit]:>8,} {registers[unit]:>9,} {logic[unit] / total:>6.1%}")
    lines.append(rule)
    lines.append(f"{'Total':<{width}} {total:>8,} {sum(registers.values()):>9,} {'':>6}")
    lines.append(rule)
    lines.append("")
    met = total <= TARGET_CELLS * (1 + TARGET_TOLERANCE)
    lines.append(f"Target about {TARGET_CELLS:,} cells (requirements), counted {total:,} "
                 f"({total / TARGET_CELLS:.2f} times): {'met' if met else 'MISSED, listed as own:cells:count'}. "
                 + "Left out: " + ", ".join(f"{count:,} {what}" for what, count in sorted(skipped.items())) + ".")
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Logic cells per unit and SLVT share")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan and buffering")
    parser.add_argument("--slvt", action="append", default=[], help="further netlist held to the SLVT share")
    parser.add_argument("--table", default=os.path.join(ROOT, "build", "checks", "cell_count.txt"))
    args = parser.parse_args()

    misses = []
    try:
        outputs = output_pins()
        cells, ports = read_netlist(args.netlist)
        logic, registers, skipped = count_cells(cells, ports, outputs)
        lines = table(logic, registers, skipped)
        print(f"Cells of {args.netlist} by unit, without buffers, inverters, ties and macros:")
        print("\n".join(lines))
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        for path, netlist_cells in [(args.netlist, cells)] + [(path, None) for path in args.slvt]:
            if netlist_cells is None:
                netlist_cells, _ = read_netlist(path)
            slvt, standard = slvt_share(netlist_cells)
            share = slvt / standard if standard else 1.0
            print(f"SLVT {slvt:,} of {standard:,} standard cells ({share:.1%}) in {path}")
            if share > SLVT_LIMIT:
                misses.append(f"SLVT share {share:.1%} of {path} exceeds {SLVT_LIMIT:.0%}")
    except Miss as miss:
        misses.append(str(miss))

    for miss in misses:
        print(f"MISS {miss}")
    print("CELL COUNT FAIL" if misses else "CELL COUNT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
