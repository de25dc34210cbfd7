#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_layout.py : placed gse against its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

SRAM_ROLES = [
    # master, instance pattern, orientations in name order (DEF: N is R0, FN is MY)
    ("fakeram7_64x256", "u_query", ["N"]),
    ("fakeram7_64x256", "u_heap", ["FN", "N", "FN", "N"]),
    ("fakeram_256x64", "u_nbr_list", ["N"]),
    ("fakeram_256x64", "u_visited", ["FN", "N", "FN", "N"]),
]
SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
LAYER_NUMBER = re.compile(r"^M(\d)$")


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_key_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = float(words[1])
    return values


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": 0, "wires": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                if section == "BLOCKAGES":
                    design["blockages"] = int(stripped.split()[1])
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text
        if layer and at and not special:
            design["pins"][unescape(words[1])] = {"layer": layer.group(1), "x": int(at.group(1)), "y": int(at.group(2))}
        elif not special:
            design["pins"][unescape(words[1])] = None
    else:
        design["nets"][words[1]] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", text):
            design["wires"].add(layer)


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self, listed=None):
        self.failures = []
        self.open = []
        self.listed = listed or {}

    def check(self, condition, text, key=None):
        reason = self.listed.get(key)
        if condition:
            print("ok    " + text + (f" (listed as open, but met: {key})" if reason else ""))
        elif reason:
            print(f"OPEN  {text} (listed {key}: {reason})")
            self.open.append(text)
        else:
            print("FAIL  " + text)
            self.failures.append(text)

    def figure(self, name, value):
        print(f"figure {name} {value}")


def check_floorplan(report, design, settings, area):
    units = design["units"]
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(ys) + float(settings["row_height"]) * units
    width, height = (x1 - min(xs)) / units, (y1 - min(ys)) / units
    core_area = width * height
    start = 100.0 * (area["cell_area_um2"] + area["macro_area_um2"]) / core_area
    target = 100.0 * float(settings["core_utilization"])
    report.figure("core_width_um", round(width, 3))
    report.figure("core_height_um", round(height, 3))
    report.figure("floorplan_utilization_pct", round(start, 2))
    report.check(abs(start - target) <= 0.5, f"starting utilization {start:.2f}% is within 0.5 of {target:.0f}%",
                 "layout:starting_utilization")
    report.check(abs(width / height - 2.0) <= 0.02, f"core is 2:1 ({width:.1f} by {height:.1f} um)")
    return (min(xs), min(ys), x1, y1), core_area


def check_macros(report, design, sizes, settings, core):
    units = design["units"]
    macros = {name: part for name, part in design["components"].items()
              if part["master"].startswith("fakeram")}
    report.check(len(macros) == 14, f"{len(macros)} SRAMs placed, 14 expected")
    for master, pattern, orientations in SRAM_ROLES:
        found = sorted(name for name, part in macros.items() if part["master"] == master and pattern in name)
        report.check(len(found) == len(orientations), f"{len(found)} {pattern} SRAMs of {master}")
        for name, orient in zip(found, orientations):
            report.check(macros[name]["orient"] == orient, f"{name} is {macros[name]['orient']}, expected {orient}")
    for name, part in macros.items():
        if part["master"] == "fakeram_256x128":
            expected = "N" if re.search(r"lo(w)?([^a-z]|$)", name) else "FN"
            report.check(part["orient"] == expected, f"{name} is {part['orient']}, expected {expected}")
        if "u_heap" in name or "u_query" in name or "u_visited" in name or "u_nbr_list" in name:
            top = part["place"][1] + sizes[part["master"]][1] * units
            report.check(core[3] - top < float(settings["row_height"]) * units,
                         f"{name} is flush with the north edge")

    placed = sorted((part["place"][0], part["place"][1], part["place"][0] + sizes[part["master"]][0] * units,
                     part["place"][1] + sizes[part["master"]][1] * units, name) for name, part in macros.items())
    overlaps = [(a[4], b[4]) for index, a in enumerate(placed) for b in placed[index + 1:]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
    report.check(not overlaps, f"{len(overlaps)} SRAM overlaps {overlaps[:2]}")

    # Keep-outs: no standard cell inside a halo.
    halo = float(settings["macro_halo"]) * units
    boxes = []
    for part in macros.values():
        width, height = sizes[part["master"]]
        x, y = part["place"]
        boxes.append((x - halo, y - halo, x + width * units + halo, y + height * units + halo))
    intruders = 0
    for name, part in design["components"].items():
        if part["master"].startswith("fakeram") or part["place"] is None:
            continue
        width, height = sizes.get(part["master"], (0, 0))
        x0, y0 = part["place"]
        x1, y1 = x0 + width * units, y0 + height * units
        for box in boxes:
            if x0 < box[2] - 1 and box[0] + 1 < x1 and y0 < box[3] - 1 and box[1] + 1 < y1:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside SRAM halos")
    report.check(design["blockages"] == 0, f"{design['blockages']} placement blockages beside the SRAMs")


def check_pins(report, design, settings, south_pins):
    die = design["die"]
    pin_layers = settings["pin_layers"].split()
    south, north, other = [], [], []
    for name, pin in design["pins"].items():
        if pin is None:
            other.append(name)
        elif pin["y"] <= die[1] + 1000:
            south.append((pin["x"], name))
        elif pin["y"] >= die[3] - 1000:
            north.append((pin["x"], name))
        else:
            other.append(name)
    report.check(not other, f"{len(other)} pins off the north and south edges {other[:4]}")
    order = [name for _, name in sorted(south)]
    mismatch = next((index for index, (a, b) in enumerate(zip(order, south_pins)) if a != b), None)
    report.check(order == south_pins, f"{len(order)} south pins in the pin table's order ({len(south_pins)} listed"
                 + (f", first difference at {mismatch}: {order[mismatch]} for {south_pins[mismatch]})" if mismatch is not None else ")"))
    report.check(all(pin["layer"] in pin_layers for pin in design["pins"].values() if pin),
                 f"all pins on {' and '.join(pin_layers)}")
    report.figure("north_pins", len(north))
    report.figure("south_pins", len(south))


def next_stage(net, loads, by_pin, cells, scan_out):
    """From a net, through buffers and inverters, to the next SI pin or the scan output."""
    queue, seen = [net], {net}
    while queue:
        current = queue.pop(0)
        for inst, pin in loads[current]:
            if (inst, pin) == ("PIN", scan_out):
                return "out", None
            master = cells.get(inst, {}).get("master", "")
            if pin == "SI" and SCAN_CELL.match(master):
                return "flop", by_pin.get((inst, "QN"))
            if pin == "A" and PASS_CELL.match(master):
                following = by_pin.get((inst, "Y"))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return "none", None


def check_chains(report, design, settings):
    cells = design["components"]
    by_pin = {}
    for net, members in design["nets"].items():
        for member in members:
            by_pin[member] = net
    loads = {net: members for net, members in design["nets"].items()}
    chains = []
    count = int(settings["scan_chain_count"])
    for chain in range(count):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length, ended = 0, False
        while net is not None and length <= len(cells):
            found, net = next_stage(net, loads, by_pin, cells, f"scan_out[{chain}]")
            if found == "out":
                ended = True
                break
            if found == "flop":
                length += 1
        report.check(ended, f"chain {chain} reaches scan_out[{chain}] after {length} flops")
        chains.append(length)
    # Spare flops stand off the chains until a metal fix takes one.
    scan_flops = sum(1 for name, part in cells.items()
                     if SCAN_CELL.match(part["master"]) and not name.startswith("spare_"))
    report.figure("scan_flops", scan_flops)
    report.figure("chain_lengths", f"{min(chains)}-{max(chains)}")
    report.check(sum(chains) == scan_flops, f"chains hold {sum(chains)} of {scan_flops} scan flops")
    report.check(min(chains) > 0 and max(chains) <= 1.05 * min(chains), "chain lengths within 5% of each other")


def check_layers(report, design, settings):
    top_signal = settings["signal_layers"].split("-")[-1]
    top_clock = settings["clock_layers"].split("-")[-1]
    limit = 7
    report.check(int(top_signal[1:]) <= limit and int(top_clock[1:]) <= limit,
                 f"signal and clock routing end at {top_signal} and {top_clock}")
    high = sorted(layer for layer in design["wires"] if int(layer[1:]) > limit)
    report.check(not high, f"signal wires above M{limit}: {high}")


def check_frozen(report, design, frozen_path):
    """Macros and die of a layout against the frozen one that it started from."""
    frozen = read_def(frozen_path)
    report.check(design["die"] == frozen["die"], f"die {design['die']} as frozen")
    macros = {name: part for name, part in frozen["components"].items() if part["master"].startswith("fakeram")}
    moved = [name for name, part in macros.items()
             if design["components"].get(name, {}).get("master") != part["master"]
             or design["components"][name]["place"] != part["place"]
             or design["components"][name]["orient"] != part["orient"]]
    report.check(len(macros) == 14 and not moved,
                 f"{len(macros) - len(moved)} of {len(macros)} SRAMs at their frozen places and orientations"
                 + (f", first off {moved[0]}" if moved else ""))


def measure_cells(report, design, sizes, core_area):
    cells = [part["master"] for part in design["components"].values()]
    standard = [master for master in cells if not master.startswith("fakeram")]
    logic = [master for master in standard if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    area = sum(sizes[master][0] * sizes[master][1] for master in cells
               if not master.startswith(("FILLER", "DECAP")))
    share = 100.0 * slvt / len(logic)
    report.figure("cells", len(logic))
    report.figure("flops", sum(1 for master in logic if master.startswith(("SDF", "DFF"))))
    report.figure("buffers", sum(1 for master in logic if master.startswith(("BUF", "HB"))))
    report.figure("utilization_pct", round(100.0 * area / core_area, 2))
    report.figure("slvt_pct", round(share, 2))
    report.check(share <= 28.0, f"SLVT share {share:.1f}% of {len(logic)} cells is at most 28%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", required=True, help="floorplan_area.txt of the floorplan stage")
    parser.add_argument("--south-pins", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--frozen", help="DEF of the frozen layout that an ECO started from")
    parser.add_argument("--pending", help="list of open items, whose own:KEY rows may name items of this check")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.platform)
    if not sizes:
        print(f"LAYOUT CHECK FAIL: no cell sizes in the LEF files of platform '{arguments.platform}'")
        sys.exit(1)
    area = read_key_values(arguments.area)
    with open(arguments.south_pins) as handle:
        south_pins = re.search(r"set south_pins \{(.*?)\}", handle.read(), re.S).group(1).split()
    design = read_def(arguments.def_file)

    listed = {}
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                key, _, reason = line.strip().partition(" ")
                if key.startswith("own:"):
                    listed[key[len("own:"):]] = reason.strip()
    report = Report(listed)
    core, core_area = check_floorplan(report, design, settings, area)
    check_macros(report, design, sizes, settings, core)
    check_pins(report, design, settings, south_pins)
    check_chains(report, design, settings)
    check_layers(report, design, settings)
    if arguments.frozen:
        check_frozen(report, design, arguments.frozen)
    measure_cells(report, design, sizes, core_area)
    if report.failures:
        print(f"LAYOUT CHECK FAIL: {len(report.failures)} failed")
        sys.exit(1)
    if report.open:
        print(f"LAYOUT CHECK OPEN: {len(report.open)} unmet and listed as open")
        return
    print("LAYOUT CHECK PASS")


if __name__ == "__main__":
    main()
