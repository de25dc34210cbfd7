#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_check.py : spare cell clusters of a layout
# -----------------------------------------------------------------------------
"""Usage: spare_check.py --def DEF --area AREA [--frozen DEF] [--used FILE] [--reach UM] [--control-median UM]

Counts the spare cells of a layout by cluster and master against the plan of
flow/settings.tcl, checks that each unused spare has every input on its
cluster's tie net and no output connected, measures the greatest distance
from a logic cell to the nearest cluster and the median distance from the
control units' registers, and states the utilization with and
without the spares. With --frozen, every spare must keep its master, place and
orientation. --used lists the spares that a metal fix has taken, one name a
line, which may then be wired. Exit status 1 on any miss.
"""

import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_")
TIE = re.compile(r"^spare_c(\d+)_tie$")
OUTPUTS = {"Y", "QN", "H", "L"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "fakeram")


# =============================================================================
# Plan
# =============================================================================

def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^set spare_set \{(.*?)^\}", text, re.S | re.M)
    vt = re.search(r"^set spare_vt\s+(\w+)", text, re.M)
    units = re.search(r"^set spare_units\s+\{(.*?)\}", text, re.M)
    if not body or not vt or not units:
        raise SystemExit(f"SPARE CHECK FAIL: no spare plan in {path}")
    words = body.group(1).split()
    plan = {}
    for index in range(0, len(words), 3):
        name, count = words[index], words[index + 1]
        plan[f"{name}_ASAP7_75t_{vt.group(1)}"] = int(count)
    return plan, units.group(1).split()[0::2]


# =============================================================================
# Checks
# =============================================================================

def read_inputs(platform, masters):
    """Signal input pins of each named master, from the cell LEFs."""
    inputs = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef"))):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1] if words[1] in masters else None
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs.setdefault(master, set()).add(pin)
    return inputs


def centre(part, sizes, units):
    width, height = sizes[part["master"]]
    return (part["place"][0] / units + width / 2, part["place"][1] / units + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", required=True, help="floorplan_area.txt of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--frozen", help="DEF whose spares this layout must keep")
    parser.add_argument("--used", help="spares taken by a metal fix, one name a line")
    parser.add_argument("--reach", type=float, default=45.0, help="greatest distance to a cluster, um")
    parser.add_argument("--control-median", type=float, default=15.0,
                        help="greatest median distance from a control unit's register to a cluster, um")
    arguments = parser.parse_args()

    report = check_layout.Report()
    plan, control_units = read_plan(arguments.settings)
    sizes = check_layout.read_sizes(arguments.platform)
    if not sizes:
        print(f"SPARE CHECK FAIL: no cell sizes in the LEF files of platform '{arguments.platform}'")
        sys.exit(1)
    area = check_layout.read_key_values(arguments.area)
    design = check_layout.read_def(arguments.def_file)
    units = design["units"]
    components = design["components"]
    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    # Clusters and their masters
    clusters = {}
    for name, part in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[name] = part
    report.check(bool(clusters), f"{len(clusters)} spare clusters")
    if not clusters:
        print("SPARE CHECK FAIL: the layout holds no spare cells")
        sys.exit(1)
    totals = {}
    for number, members in sorted(clusters.items()):
        counts = {}
        for name, part in members.items():
            if not TIE.match(name):
                counts[part["master"]] = counts.get(part["master"], 0) + 1
                totals[part["master"]] = totals.get(part["master"], 0) + 1
        ties = [name for name in members if TIE.match(name)]
        differences = [f"{master} {counts.get(master, 0)} of {count}" for master, count in sorted(plan.items())
                       if counts.get(master, 0) != count]
        differences += [f"{master} {count} not planned" for master, count in sorted(counts.items())
                        if master not in plan]
        report.check(not differences and len(ties) == 1,
                     f"cluster {number}: {sum(counts.values())} spares and {len(ties)} tie cells"
                     + (f", off the plan: {', '.join(differences)}" if differences else " as planned"))
    spares = sum(totals.values())
    logic = [name for name, part in components.items()
             if not SPARE.match(name) and not part["master"].startswith(SKIPPED)]
    report.figure("spare_cells", spares)
    report.figure("spare_share_pct", round(100.0 * spares / len(logic), 2))
    for master, count in sorted(totals.items()):
        report.figure(f"spare_{master}", count)

    # Ties and open outputs
    by_pin = {}
    for net, members in design["nets"].items():
        for member in members:
            by_pin[member] = net
    pins_of = {}
    for (inst, pin), net in by_pin.items():
        if SPARE.match(inst):
            pins_of.setdefault(inst, {})[pin] = net
    inputs = read_inputs(arguments.platform, set(plan))
    wired = []
    for number, members in sorted(clusters.items()):
        tie = next((name for name in members if TIE.match(name)), None)
        tie_net = pins_of.get(tie, {}).get("L") if tie else None
        if tie_net is None:
            wired.append(f"cluster {number} has no tie net")
        for name, part in members.items():
            if TIE.match(name) or name in used:
                continue
            pins = pins_of.get(name, {})
            for pin in sorted(inputs.get(part["master"], set()) - set(pins)):
                wired.append(f"{name}/{pin} open")
            for pin, net in sorted(pins.items()):
                if pin in OUTPUTS or net != tie_net:
                    wired.append(f"{name}/{pin} on {net}")
    report.check(not wired, f"unused spares have their inputs on the cluster tie and no output wired"
                 + (f" ({len(wired)} pins off, first {wired[0]})" if wired else ""))
    missing = sorted(name for name in used if name not in components)
    report.check(not missing, f"{len(used)} used spares stand in the layout" + (f", not {missing[0]}" if missing else ""))

    # Reach
    centres = []
    for members in clusters.values():
        points = [centre(part, sizes, units) for part in members.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    worst, worst_name = 0.0, ""
    control, other = [], []
    for name in logic:
        part = components[name]
        if part["place"] is None:
            continue
        x, y = centre(part, sizes, units)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_name = distance, name
        if "." in name:
            (control if name.split(".")[0] in control_units else other).append(distance)
    report.check(bool(control) and bool(other), f"{len(control)} control and {len(other)} other unit registers")
    if not control or not other:
        print("SPARE CHECK FAIL: no registers of the units")
        sys.exit(1)
    control_median = sorted(control)[len(control) // 2]
    other_median = sorted(other)[len(other) // 2]
    report.figure("reach_um", round(worst, 1))
    report.figure("control_median_um", round(control_median, 1))
    report.figure("other_median_um", round(other_median, 1))
    report.check(worst <= arguments.reach,
                 f"every logic cell within {arguments.reach:.0f} um of a cluster (worst {worst:.1f} um, {worst_name})")
    report.check(control_median <= arguments.control_median,
                 f"half the control units' registers within {arguments.control_median:.0f} um of a cluster "
                 f"(median {control_median:.1f} um, other units {other_median:.1f} um)")

    # Utilization at the floorplan, with and without the spares
    core_area = area["core_width_um"] * area["core_height_um"]
    spare_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
                     for members in clusters.values() for part in members.values())
    start = 100.0 * (area["cell_area_um2"] + area["macro_area_um2"]) / core_area
    report.figure("start_utilization_pct", round(start, 2))
    report.figure("start_utilization_with_spares_pct",
                  round(100.0 * (area["cell_area_um2"] + area["macro_area_um2"] + spare_area) / core_area, 2))
    report.figure("spare_area_um2", round(spare_area, 1))

    # Spares of the start layout
    if arguments.frozen:
        frozen = check_layout.read_def(arguments.frozen)["components"]
        before = {name: part for name, part in frozen.items() if SPARE.match(name)}
        now = {name: part for name, part in components.items() if SPARE.match(name)}
        changed = sorted(name for name in set(before) | set(now) if before.get(name) != now.get(name))
        report.check(bool(before) and not changed,
                     f"{len(now)} spare and tie cells keep the master, place and orientation of the start layout"
                     + (f", {len(changed)} differ, first {changed[0]}" if changed else ""))

    if report.failures:
        print(f"SPARE CHECK FAIL: {len(report.failures)} failed")
        sys.exit(1)
    print("SPARE CHECK PASS")


if __name__ == "__main__":
    main()
