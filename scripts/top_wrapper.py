#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top_wrapper.py : test top holding one gse, from its model
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"TOP WRAPPER FAIL: {message}")
    sys.exit(1)


def model_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing file {path}: {error}")

    # Pin groups in file order, each with the direction that follows it
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        direction = re.search(r'direction\s*:\s*(\w+)\s*;', text[match.end():match.end() + 400])
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1)
    if not pins:
        fail(f"{path}: no pins")
    return pins


def ports(pins):
    buses = {}
    scalars = {}
    for name, direction in pins.items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            entry = buses.setdefault(base, {"direction": direction, "bits": set()})
            if entry["direction"] != direction:
                fail(f"bus {base} mixes directions")
            entry["bits"].add(bit)
        elif re.fullmatch(r'\w+', name):
            scalars[name] = direction
        else:
            fail(f"cannot name pin '{name}' in Verilog")

    # A bus is connected whole, so a bit missing inside it cannot be wired.
    for base, entry in buses.items():
        bits = entry["bits"]
        missing = sorted(set(range(min(bits), max(bits) + 1)) - bits)
        if missing:
            fail(f"bus {base} of the model lacks bits {missing}")
    return buses, scalars


def write_top(path, module, cell, buses, scalars):
    lines = [f"module {module} ("]
    names = sorted(list(buses) + list(scalars))
    lines.append(",\n".join(f"    {name}" for name in names))
    lines.append(");")
    for name in names:
        if name in buses:
            bits = buses[name]["bits"]
            lines.append(f"  {buses[name]['direction']} [{max(bits)}:{min(bits)}] {name};")
        else:
            lines.append(f"  {scalars[name]} {name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {cell} u_{cell} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes a top with one instance of the model's cell.")
    parser.add_argument("model", help="timing model (Liberty)")
    parser.add_argument("netlist", help="top netlist to write")
    parser.add_argument("--cell", default="gse")
    parser.add_argument("--top", default="gse_top")
    args = parser.parse_args()

    pins = model_pins(args.model)
    buses, scalars = ports(pins)
    write_top(args.netlist, args.top, args.cell, buses, scalars)
    inputs = sum(1 for direction in pins.values() if direction == "input")
    print(f"top_wrapper {args.top}: {len(pins)} pins, {inputs} inputs, {len(pins) - inputs} outputs")


if __name__ == "__main__":
    main()
