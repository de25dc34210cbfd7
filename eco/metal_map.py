#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_map.py : assign a mapped patch to free spare cells
# -----------------------------------------------------------------------------
"""Usage: metal_map.py --patch DIR --def DEF --netlist NETLIST --name NAME

Reads the patch of metal_diff.py (DIR/patch.json) and its synthesis onto the
spare masters (DIR/mapped.v), and takes for each mapped cell the free spare
of the same master nearest to the layout pins that the cell connects, within
the reach of the spare plan. A new register's clock pin joins the clock net
of the nearest register of the same clock. DIR receives plan.tcl (the
connections for the layout session), used_spares.txt, map.txt and
registers.txt (each new register's spare flop, its synthesized twin and,
where the spare holds the twin's complement, the word 'inverted'). When a
master has too few free spares within reach, the missing spares are named
and the exit status is 1; no cell is ever added or moved.

A spare pin that would tap a layout net driven by a buffer or inverter of
less than x1 drive (an xp master) from more than --weak-reach um away taps
that cell's input net instead, through a free spare INVx1 near the spare
where the cell inverts, and so on up a chain of such cells. A sub-x1 repair
inverter driving a tap 36 um away gave 392 ps of slew at SS against the
limit of 320 ps; the cell that drives the input net is stronger, and the new
wire joins that net's existing wiring wherever it passes nearest.
"""

import argparse
import json
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import check_layout  # noqa: E402
import scan_shift  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_")
TIE = re.compile(r"^spare_c(\d+)_tie$")
WEAK = re.compile(r"xp\d+_ASAP7")
REPEATERS = ("BUF", "INV", "HB")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
CLOCK_PORTS = ("clk_core", "clk_cfg")


class Miss(Exception):
    pass


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="folder with patch.json and mapped.v")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the fix takes")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--name", required=True, help="patch name, for the new nets")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--reach", type=float, default=45.0, help="greatest distance to a spare, um")
    parser.add_argument("--weak-reach", type=float, default=10.0,
                        help="greatest distance from a sub-x1 buffer or inverter to a pin that taps its net, um")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (Miss, scan_shift.Miss) as error:
        print(f"METAL MAP FAIL: {error}")
        sys.exit(1)


def run(arguments):
    with open(os.path.join(arguments.patch, "patch.json")) as handle:
        patch = json.load(handle)
    mapped = scan_shift.Netlist(os.path.join(arguments.patch, "mapped.v"))
    base = scan_shift.Netlist(arguments.netlist)
    design = check_layout.read_def(arguments.def_file)
    sizes = check_layout.read_sizes(arguments.platform)
    if not sizes:
        raise Miss(f"no cell sizes in the LEF files of platform '{arguments.platform}'")
    units = design["units"]

    def centre(name):
        part = design["components"].get(name)
        if part is None or part["place"] is None:
            raise Miss(f"no placed cell {name} in {arguments.def_file}")
        width, height = sizes[part["master"]]
        return (part["place"][0] / units + width / 2, part["place"][1] / units + height / 2)

    # Drivers and pins of the layout netlist
    driver = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                driver[base.net(net)] = name

    def net_place(net):
        source = driver.get(net)
        if source is not None:
            return centre(source)
        pin = design["pins"].get(net)
        if pin:
            return (pin["x"] / units, pin["y"] / units)
        return None

    # Free spares: every input on the cluster's tie and no output wired
    free = {}
    for name, (master, pins) in base.cells.items():
        if not SPARE.match(name) or TIE.match(name):
            continue
        cluster = int(SPARE.match(name).group(1))
        tie_net = f"spare_c{cluster:02d}_tie_net"
        outputs = [pin for pin in pins if pin in OUTPUT_PINS and pins[pin] is not None]
        inputs = [base.net(net) for pin, net in pins.items() if pin not in OUTPUT_PINS and net is not None]
        if outputs or any(net != tie_net for net in inputs):
            continue
        free.setdefault(master, []).append((name, centre(name), cluster))
    if not free:
        raise Miss("the layout has no free spare cells")

    # Layout objects of each mapped signal
    endpoints = {entry["signal"]: entry for entry in patch["endpoints"]}
    layout_nets = patch["inputs"]
    places = {}
    for signal, net in layout_nets.items():
        place = net_place(net)
        if place:
            places[signal] = [place]
    for signal, entry in endpoints.items():
        instance, pin = entry["rewire"]
        places[signal] = [centre(instance) if instance else net_place(pin)]
    known = [point for points in places.values() for point in points if point]
    if not known:
        raise Miss("no layout pin of the patch has a place")
    middle = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))

    def signal_of(net):
        net = mapped.net(net)
        return net

    # Cells with the most layout connections choose first.
    cells = []
    for name, (master, pins) in sorted(mapped.cells.items()):
        points = [point for net in pins.values() if net for point in places.get(signal_of(net), [])]
        cells.append((-len(points), name, master, pins, points))
    cells.sort()

    chosen = {}
    taken = set()
    missing = {}
    for _, name, master, pins, points in cells:
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else middle
        options = sorted((abs(x - target[0]) + abs(y - target[1]), spare, cluster, master)
                         for spare, (x, y), cluster in free.get(master, []) if spare not in taken)
        # A plain flop may also be made of a scan spare, its scan pins tied low.
        scan_master = master.replace("DFFHQNx1", "SDFHx1")
        if master.startswith("DFFHQNx1") and (not options or options[0][0] > arguments.reach):
            options = sorted((abs(x - target[0]) + abs(y - target[1]), spare, cluster, scan_master)
                             for spare, (x, y), cluster in free.get(scan_master, []) if spare not in taken)
        if not options or options[0][0] > arguments.reach:
            entry = missing.setdefault(master, {"count": 0, "target": target,
                                                "free": sum(1 for option in options
                                                            if option[0] <= arguments.reach)})
            entry["count"] += 1
            continue
        distance, spare, cluster, spare_master = options[0]
        taken.add(spare)
        if spare_master != master:
            pins = dict(pins, SE="1'b0", SI="1'b0")
        chosen[name] = (spare, cluster, distance, spare_master, pins)
    if missing:
        lines = [f"{entry['count']} more {master} within {arguments.reach:.0f} um of "
                 f"({entry['target'][0]:.1f}, {entry['target'][1]:.1f}), {entry['free']} free there"
                 for master, entry in sorted(missing.items())]
        raise Miss("the patch needs spares that do not stand within reach: " + "; ".join(lines))

    # Clock nets of the layout's registers, by clock port
    clock_of = {}

    def clock_port(net):
        seen = 0
        while net not in CLOCK_PORTS and seen < 64:
            if net in clock_of:
                return clock_of[net]
            source = driver.get(net)
            if source is None:
                return None
            source_pins = base.cells[source][1]
            net = base.net(source_pins.get("A") or source_pins.get("CLK") or "")
            seen += 1
        return net if net in CLOCK_PORTS else None

    registers = {}
    for name, (master, pins) in base.cells.items():
        if SPARE.match(name) or not master.startswith(("DFF", "SDF")) or not pins.get("CLK"):
            continue
        net = base.net(pins["CLK"])
        if net not in clock_of:
            clock_of[net] = clock_port(net)
        if clock_of[net]:
            registers.setdefault(clock_of[net], []).append((name, net))

    # Connections
    commands = []
    new_nets = {}

    def layout_net(net, spare_cluster):
        net = mapped.net(net)
        if net in ("1'b0", "1'h0"):
            return f"spare_c{spare_cluster:02d}_tie_net"
        if net in ("1'b1", "1'h1"):
            raise Miss("a mapped pin is tied high without a tie cell")
        if net in layout_nets:
            return layout_nets[net]
        if net in CLOCK_PORTS:
            return net
        if net not in new_nets:
            new_nets[net] = f"metal_{arguments.name}_{len(new_nets)}"
        return new_nets[net]

    # Taps of nets that a sub-x1 buffer or inverter drives from far away
    inverters = {}
    extra = []

    def repeater_chain(net, spare):
        """The net to tap instead of net, and whether it carries the complement."""
        x, y = centre(spare)
        inverted = False
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                break
            master, pins = base.cells[source]
            sx, sy = centre(source)
            if not WEAK.search(master) or abs(sx - x) + abs(sy - y) <= arguments.weak_reach:
                break
            inputs = [pin for pin, value in pins.items() if pin not in OUTPUT_PINS and value is not None]
            if not master.startswith(REPEATERS) or inputs != ["A"]:
                break
            report.append(f"tap    {spare}: {net} is driven by {source} ({master}), "
                          f"{abs(sx - x) + abs(sy - y):.1f} um away; its input net is taken")
            net = base.net(pins["A"])
            inverted ^= master.startswith("INV")
        return net, inverted

    def tap(net, spare, cluster):
        if net not in driver:
            return net
        source, inverted = repeater_chain(net, spare)
        if source == net or not inverted:
            return source
        if (source, cluster) in inverters:
            return inverters[(source, cluster)]
        x, y = centre(spare)
        options = sorted((abs(ix - x) + abs(iy - y), name, master)
                         for master, cells in free.items() if master.startswith("INVx1_")
                         for name, (ix, iy), _ in cells if name not in taken)
        if not options or options[0][0] > arguments.reach:
            raise Miss(f"no free INVx1 spare within {arguments.reach:.0f} um of {spare} "
                       f"to take the complement of {source}")
        distance, inverter, master = options[0]
        taken.add(inverter)
        output = f"metal_{arguments.name}_{len(new_nets) + len(inverters)}_inv"
        inverters[(source, cluster)] = output
        commands.append(f"metal_take {tcl_word(inverter)}")
        commands.append(f"metal_connect {tcl_word(inverter)} A {tcl_word(source)}")
        commands.append(f"metal_connect {tcl_word(inverter)} Y {tcl_word(output)}")
        extra.append((inverter, master))
        report.append(f"spare  {inverter:<32} {master:<24} for the complement of {source}, "
                      f"{distance:.1f} um from {spare}")
        return output

    report = []
    for name, (spare, cluster, distance, master, pins) in sorted(chosen.items(), key=lambda item: item[1][0]):
        commands.append(f"metal_take {tcl_word(spare)}")
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            target = layout_net(net, cluster)
            if target in CLOCK_PORTS:
                x, y = centre(spare)
                leaf = min(registers.get(target, []), key=lambda entry: abs(centre(entry[0])[0] - x)
                           + abs(centre(entry[0])[1] - y), default=None)
                if leaf is None:
                    raise Miss(f"no register of {target} in the layout")
                target = leaf[1]
                report.append(f"clock  {spare}/{pin} joins {target}, the clock net of {leaf[0]}")
            elif target in layout_nets.values():
                target = tap(target, spare, cluster)
            commands.append(f"metal_connect {tcl_word(spare)} {pin} {tcl_word(target)}")
        report.append(f"spare  {spare:<32} {master:<24} for {name}, {distance:.1f} um from its pins")

    for signal, entry in sorted(endpoints.items()):
        instance, pin = entry["rewire"]
        source = mapped.net(signal)
        if source in layout_nets:
            target = layout_nets[source]
        elif source in new_nets:
            target = new_nets[source]
        else:
            raise Miss(f"patch output {signal} has no driver in the mapped patch")
        if instance:
            commands.append(f"metal_rewire {tcl_word(instance)} {pin} {tcl_word(target)}")
        else:
            commands.append(f"metal_rewire_port {tcl_word(pin)} {tcl_word(target)}")
        report.append(f"rewire {instance or 'port'}/{pin} from {entry['old_net']} to {target} "
                      f"({' '.join(entry['key'])})")

    with open(os.path.join(arguments.patch, "plan.tcl"), "w") as handle:
        handle.write("# Written by eco/metal_map.py\n")
        handle.write("\n".join(commands) + "\n")
    with open(os.path.join(arguments.patch, "used_spares.txt"), "w") as handle:
        for name, (spare, cluster, distance, master, pins) in sorted(chosen.items(), key=lambda item: item[1][0]):
            handle.write(f"{spare} {master}\n")
        for spare, master in extra:
            handle.write(f"{spare} {master}\n")
    # Spare flops that stand for new registers, for the equivalence proofs. A
    # patch register holds the value of its twin's output pin, so where that
    # pin is QN the spare holds the complement of the twin's state.
    register_of = {entry["output"]: (name, entry["inverted"])
                   for name, entry in patch["registers"].items()}
    with open(os.path.join(arguments.patch, "registers.txt"), "w") as handle:
        for name, (spare, cluster, distance, master, pins) in sorted(chosen.items()):
            signal = name.split("$")[0].lstrip("\\")
            if signal in register_of:
                register, inverted = register_of[signal]
                handle.write(f"{spare} {register}{' inverted' if inverted else ''}\n")
    with open(os.path.join(arguments.patch, "map.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    counts = {}
    for spare, cluster, distance, master, pins in chosen.values():
        counts[master] = counts.get(master, 0) + 1
    for spare, master in extra:
        counts[master] = counts.get(master, 0) + 1
    print("\n".join(report))
    print("spares used " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    print("METAL MAP PASS")


if __name__ == "__main__":
    main()
