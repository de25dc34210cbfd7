#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gated_image.py : placement picture of gated and free-running registers
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_image as picture  # noqa: E402
import power_breakdown as power  # noqa: E402

FADE        = 0.40
MACRO_FILL  = (226, 226, 226)
GATE_FRAME  = (0, 0, 0)
STOPPED     = (150, 150, 150)
REGISTER    = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE  = re.compile(r"^ICG")
REPEATER    = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO       = re.compile(r"^fakeram")
COLORS      = dict(picture.UNITS)


def faded(color):
    return tuple(FADE * value + (1 - FADE) * 255 for value in color)


def unit_of(name):
    prefix = name.split(".", 1)[0]
    return prefix if "." in name and prefix in COLORS else None


# =============================================================================
# Clock sources
# =============================================================================

def clock_sources(design, masters):
    """Source of the clock pin of every register and clock gate: the gate
    above it, a port, or None for a tied or unknown driver."""
    pin_net = {}
    drivers = {}
    for number, connections in enumerate(design["nets"]):
        for instance, pin in connections:
            name = instance.replace("\\", "")
            pin_net[(name, pin)] = number
            if instance == "PIN":
                drivers.setdefault(number, ("port", pin))
            elif pin == "GCLK" or (pin == "Y" and REPEATER.match(masters.get(name, ""))):
                drivers[number] = ("cell", name)

    found = {}

    def source(number):
        if number in found:
            return found[number]
        found[number] = ("none", None)
        kind, name = drivers.get(number, ("none", None))
        if kind == "cell" and CLOCK_GATE.match(masters[name]):
            result = ("gate", name)
        elif kind == "cell" and (name, "A") in pin_net:
            result = source(pin_net[(name, "A")])
        else:
            result = (kind, name)
        found[number] = result
        return result

    sources = {}
    for name, master in masters.items():
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            number = pin_net.get((name, "CLK"))
            sources[name] = source(number) if number is not None else ("none", None)
    return sources


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Registers of a DEF by unit, gated ones filled")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--activity", help="activity.tcl of a sign-off run, for the clock rates")
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", default_platform))
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()
    start = time.time()

    sizes = picture.read_sizes(arguments.platform)
    if not sizes:
        raise SystemExit(f"GATED IMAGE FAIL: no cell sizes in the LEF files of '{arguments.platform}'")
    design = picture.read_def(arguments.def_file)
    cells = picture.place_cells(design, sizes)
    masters = {cell["name"]: cell["master"] for cell in cells}
    sources = clock_sources(design, masters)

    # Registers by unit and clock
    registers = collections.defaultdict(collections.Counter)
    marks = []
    for cell in cells:
        master, name = cell["master"], cell["name"]
        if not REGISTER.match(master):
            continue
        kind, _ = sources[name]
        unit = unit_of(name)
        if kind == "none" or name.startswith("spare_"):
            registers["stopped"]["count"] += 1
            marks.append((cell, "stopped", None))
        elif unit is None:
            raise SystemExit(f"GATED IMAGE FAIL: register {name} has no unit prefix")
        else:
            style = "gated" if kind == "gate" else "free"
            registers[unit][style] += 1
            marks.append((cell, style, unit))
    gates = [cell for cell in cells if CLOCK_GATE.match(cell["master"])]
    if not marks:
        raise SystemExit(f"GATED IMAGE FAIL: no register in {arguments.def_file}")

    # Clock rates of the gated registers
    rate_note = ""
    if arguments.activity:
        try:
            activity = power.read_activity(arguments.activity)
            rates = []
            for cell, style, _ in marks:
                if style != "stopped":
                    kind, port = sources[cell["name"]]
                    while kind == "gate":
                        kind, port = sources[port]
                    full = activity[port][0] if kind == "port" and port in activity else None
                    if not full:
                        raise power.Miss(f"no activity for the clock port of {cell['name']}")
                    rates.append((style, power.pin_rate(activity, cell["name"], "CLK") / full))
        except power.Miss as miss:
            raise SystemExit(f"GATED IMAGE FAIL: {miss}")
        gated_rates = [rate for style, rate in rates if style == "gated"]
        slow_free = sum(1 for style, rate in rates if style == "free" and rate < 0.999)
        rate_note = (f" In the activity of {os.path.basename(arguments.activity)}, the gated registers saw"
                     f" {100 * sum(gated_rates) / max(len(gated_rates), 1):.1f}% of the edges of their clock on average,"
                     f" and {slow_free:,} free-running registers saw fewer than all.")

    # Drawing
    canvas = picture.Canvas(design["die"], arguments.width, margin=8, legend=200)
    for cell in cells:
        if MACRO.match(cell["master"]):
            bounds = canvas.rectangle(cell["box"])
            canvas.fill(bounds, MACRO_FILL)
            canvas.frame(bounds, picture.OUTLINE)

    # Free-running registers go under the gated ones, so that gated groups
    # stay visible where both are packed together.
    for wanted in ("stopped", "free", "gated"):
        for cell, style, unit in marks:
            if style != wanted:
                continue
            left, top, right, bottom = canvas.rectangle(cell["box"])
            bounds = (left, top, max(right, left + 1), max(bottom, top + 1))
            if style == "stopped":
                canvas.fill(bounds, STOPPED)
            else:
                canvas.fill(bounds, COLORS[unit] if style == "gated" else faded(COLORS[unit]))
    for cell in gates:
        left, top, right, bottom = canvas.rectangle(cell["box"])
        x, y = (left + right) // 2, (top + bottom) // 2
        canvas.frame((x - 3, y - 3, x + 3, y + 3), GATE_FRAME)
        canvas.fill((x - 2, y - 2, x + 2, y + 2), (255, 255, 255))
        canvas.fill((x - 1, y - 1, x + 1, y + 1), COLORS.get(unit_of(cell["name"]), GATE_FRAME))
    margin = canvas.margin
    canvas.frame((margin - 1, margin - 1, margin + canvas.nx, margin + canvas.ny), picture.OUTLINE)

    # Legend
    scale = 1.0
    left = canvas.margin
    width = canvas.pixels.shape[1] - 2 * left
    gated = sum(entry["gated"] for entry in registers.values())
    free = sum(entry["free"] for entry in registers.values())
    title = (f"{design['name']}, {os.path.basename(arguments.def_file)}: {gated:,} registers behind"
             f" {len(gates)} clock gates (filled), {free:,} free-running (faded)")
    canvas.text(title, (left + picture.text_width(title, scale) / 2, canvas.legend_top + 8), scale)
    units = [unit for unit, _ in picture.UNITS if unit in registers]
    columns = 3
    per_column = -(-len(units) // columns)
    top = canvas.legend_top + 22
    for index, unit in enumerate(units):
        x = left + (index // per_column) * (width // columns)
        y = top + (index % per_column) * 13
        canvas.fill((x, y, x + 10, y + 8), COLORS[unit])
        canvas.fill((x + 13, y, x + 23, y + 8), faded(COLORS[unit]))
        label = f"{unit}  {registers[unit]['gated']:,} gated, {registers[unit]['free']:,} free"
        canvas.text(label, (x + 30 + picture.text_width(label, scale) / 2, y + 4), scale)
    y = top + per_column * 13 + 6
    canvas.frame((left + 2, y, left + 8, y + 6), GATE_FRAME)
    canvas.fill((left + 3, y + 1, left + 7, y + 5), (255, 255, 255))
    canvas.fill((left + 4, y + 2, left + 6, y + 4), COLORS["u_heap"])
    label = "clock gate"
    canvas.text(label, (left + 30 + picture.text_width(label, scale) / 2, y + 3), scale)
    x = left + width // columns
    canvas.fill((x, y, x + 10, y + 6), MACRO_FILL)
    canvas.frame((x, y, x + 10, y + 6), picture.OUTLINE)
    label = "SRAM"
    canvas.text(label, (x + 17 + picture.text_width(label, scale) / 2, y + 3), scale)
    x = left + 2 * (width // columns)
    canvas.fill((x, y, x + 10, y + 6), STOPPED)
    label = f"register with a tied clock ({registers['stopped']['count']:,}, spares)"
    canvas.text(label, (x + 17 + picture.text_width(label, scale) / 2, y + 3), scale)
    notes = ("A register is gated when its clock pin is reached from the output of a clock gate through"
             " clock buffers in the nets of the DEF. Registers are drawn at their placed size, at least 2 by 2"
             " pixels. A clock gate is a black frame around the color of its unit."
             + rate_note)
    y += 16
    for line in textwrap.wrap(notes, int(width / (picture.ADVANCE * scale))):
        canvas.text(line, (left + picture.text_width(line, scale) / 2, y + 4), scale)
        y += 11
    canvas.pixels = canvas.pixels[:y + 6]
    colors = picture.write_png(arguments.image, canvas.pixels)

    print(f"DEF            {arguments.def_file}")
    for unit in units:
        print(f"  {unit:<18} gated {registers[unit]['gated']:>6,}  free {registers[unit]['free']:>6,}")
    print(f"gated          {gated:>8,}  behind {len(gates)} clock gates")
    print(f"free-running   {free:>8,}")
    print(f"tied clock     {registers['stopped']['count']:>8,}")
    if rate_note:
        print(rate_note.strip())
    print(f"picture        {arguments.image}  {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]},"
          f" {colors} colors, {os.path.getsize(arguments.image):,} bytes")
    print(f"time           {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
