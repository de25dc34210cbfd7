#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_account.py : cells and area that the layout adds
# -----------------------------------------------------------------------------
"""Exit status 1 when an input cannot be read, when an added instance fits no
class, or when the account does not reconcile with the layout."""

import argparse
import collections
import json
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CLOCK_PORTS = ("clk_core", "clk_cfg")
TOP = "(top level)"
NO_UNIT = "(drives no unit)"
TOLERANCE_NM2 = 10000

MACRO = re.compile(r"^fake(ram|regfile)")
LEFT_OUT = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")),
            ("tap", re.compile(r"^TAPCELL")), ("macro", MACRO))
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
HOLD = re.compile(r"^hold\d+$")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload\d)")
# A repair's buffer on a clock net passes the clock on to the tree's cells below it.
REPEATER = re.compile(r"^(BUF|INV|HB)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
SCAN_PINS = {"SI": "scan inputs", "SE": "scan enables"}

# Name prefixes of the layout tools, tried in this order after spares, ties
# and hold cells. The ECO prefix is taken only in the ECO comparison.
NAMED_CLASSES = [
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire|split)\d+$"), "design-rule repair", "{} buffers"),
    (re.compile(r"^(rebuffer|remap|clone)\d+$"), "setup repair", "{} cells"),
    (re.compile(r"^clkbuf_(leaf|sram)_"), "clock tree", "{} buffers"),
    (re.compile(r"^clkbuf_\d"), "clock tree", "other buffers"),
    (re.compile(r"^clkload\d+$"), "clock tree", "loads"),
    (re.compile(r"^(input\d+|output\d+|port_buffer\d*)$"), "ports, spares and ties", "port buffers"),
]
ECO_CLASS = (re.compile(r"^eco_"), "banned-cell replacement", "split cells")
GROUPS = ["scan swap", "hold cells", "design-rule repair", "setup repair", "clock tree",
          "ports, spares and ties", "banned-cell replacement", "replaced", "removed"]

# A hold cell that reaches several kinds of endpoint is counted once, under
# the first kind of this list that it reaches through hold cells alone, else
# under the first that it reaches through logic.
HOLD_ORDER = ["SRAM inputs (heap)", "SRAM inputs (other)", "clock-gate enables", "scan enables",
              "ports", "scan inputs", "register D pins"]


class Miss(Exception):
    pass


def left_out(master):
    return next((kind for kind, pattern in LEFT_OUT if pattern.match(master)), None)


def logic_cells(cells):
    return [(name, master) for name, master in cells if left_out(master) is None]


# =============================================================================
# Readers
# =============================================================================

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    cells = []
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Miss(f"{path}: cannot parse '{' '.join(statement.split())[:80]}'")
        cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells


def read_def(path, with_nets):
    """Components as (name, master) in file order and, if asked, the pins of
    every net."""
    components, nets = [], {}
    section, declared, statement, pins, header = None, None, "", None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip().replace("\\", "")
            if section is None:
                if text.startswith("COMPONENTS "):
                    section, declared = "COMPONENTS", int(text.split()[1])
                elif with_nets and text.startswith("NETS "):
                    section = "NETS"
            elif text == f"END {section}":
                section = None
            elif section == "COMPONENTS":
                statement = f"{statement} {text}".strip()
                if statement.endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        raise Miss(f"{path} line {number}: cannot parse '{statement[:80]}'")
                    components.append((words[1], words[2]))
                    statement = ""
            else:
                # Pins stand before the first '+' or ';' of a net. The routing
                # after it holds coordinate pairs in the same brackets.
                if text.startswith("- "):
                    words = text[2:].split(None, 1) + [""]
                    pins, text, header = nets.setdefault(words[0], []), words[1], True
                if header:
                    end = min([index for index in (text.find("+"), text.find(";")) if index >= 0] + [len(text)])
                    if PIN.sub("", text[:end]).strip():
                        raise Miss(f"{path} line {number}: cannot parse the pins '{text[:end][:80]}'")
                    pins.extend(PIN.findall(text[:end]))
                    header = end == len(text)
    if declared is None or len(components) != declared or (with_nets and not nets):
        raise Miss(f"{path}: COMPONENTS declares {declared}, read {len(components)}, with {len(nets)} nets")
    return components, nets


def read_lefs(directory, macros):
    sizes, outputs = {}, {}
    paths = [os.path.join(directory, name) for name in KIT_LEFS + [f"{macro}.lef" for macro in sorted(macros)]]
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for words in map(str.split, handle):
                if words[:1] == ["MACRO"]:
                    macro, pin, outputs[words[1]] = words[1], None, set()
                elif macro and words[:1] == ["SIZE"] and pin is None:
                    sizes[macro] = round(float(words[1]) * 1000) * round(float(words[3]) * 1000)
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and words[:1] == ["END"] and len(words) > 1:
                    pin, macro = (None if words[1] == pin else pin), (None if words[1] == macro else macro)
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return sizes, outputs


# =============================================================================
# Connectivity
# =============================================================================

class Graph:
    def __init__(self, components, nets, outputs):
        self.masters, self.driver, self.memo = dict(components), {}, {}
        self.ports, self.sinks, self.out_nets, self.in_nets = (collections.defaultdict(list) for _ in range(4))
        for net, pins in nets.items():
            for inst, pin in pins:
                master = self.masters.get(inst)
                if inst == "PIN":
                    self.ports[pin].append(net)
                elif master is None or master not in outputs:
                    raise Miss(f"net {net} names {inst} ({master}), which has no component or no LEF")
                elif pin in outputs[master]:
                    self.driver[net] = inst
                    self.out_nets[inst].append(net)
                    continue
                self.sinks[net].append((inst, pin))
                self.in_nets[inst].append(net)

    def endpoint(self, inst, pin):
        master = self.masters.get(inst, "")
        if inst == "PIN":
            return "ports"
        if MACRO.match(master):
            return "SRAM inputs (heap)" if inst.startswith("u_heap.u_level") else "SRAM inputs (other)"
        if pin in SCAN_PINS:
            return SCAN_PINS[pin]
        if CLOCK_GATE.match(master):
            return "clock-gate enables" if pin == "ENA" else f"clock-gate {pin} pins"
        if FLOP.match(master):
            return "register D pins" if pin == "D" else f"register {pin} pins"
        return None

    def cone(self, net):
        """Endpoint kinds that a net reaches through logic, with the first endpoint of each."""
        if net not in self.memo:
            self.memo[net] = {}
            self.memo[net] = self.reach(self.sinks[net], {})
        return self.memo[net]

    def reach(self, sinks, found, stack=None, seen=None):
        for inst, pin in sinks:
            if stack is not None and HOLD.match(inst):
                if inst not in seen:
                    seen.add(inst)
                    stack.append(inst)
            elif self.endpoint(inst, pin):
                found.setdefault(self.endpoint(inst, pin), inst)
            else:
                for out in self.out_nets[inst]:
                    for reached, end in self.cone(out).items():
                        found.setdefault(f"{reached} via logic" if stack is not None else reached, end)
        return found

    def hold_endpoint(self, cell):
        found, stack, seen = {}, [cell], {cell}
        while stack:
            for net in self.out_nets[stack.pop()]:
                self.reach(self.sinks[net], found, stack, seen)

        def rank(kind):
            base = kind.replace(" via logic", "")
            return kind != base, HOLD_ORDER.index(base) if base in HOLD_ORDER else len(HOLD_ORDER), kind
        kind = min(found, key=rank, default=None)
        return (kind, found[kind]) if kind else ("no endpoint", None)

    def clock_sides(self):
        """Side of the synthesis clock gates of every clock tree cell."""
        if any(port not in self.ports for port in CLOCK_PORTS):
            raise Miss(f"no net on a clock port of {', '.join(CLOCK_PORTS)}")
        sides, seen = {}, set()
        stack = [(net, "above gates") for port in CLOCK_PORTS for net in self.ports[port]]
        while stack:
            net, side = stack.pop()
            seen.add(net)
            for inst, pin in self.sinks[net]:
                if CLOCK_GATE.match(self.masters.get(inst, "")) and pin == "CLK":
                    stack += [(out, "below gates") for out in self.out_nets[inst] if out not in seen]
                elif CLOCK_CELL.match(inst) or REPEATER.match(self.masters.get(inst, "")):
                    if CLOCK_CELL.match(inst):
                        sides[inst] = side
                    stack += [(out, side) for out in self.out_nets[inst] if out not in seen]
        return sides

    def units(self, synthesized):
        """A named synthesized cell keeps its unit, a hold cell takes that of its
        endpoint, and any other cell that of the nearest named cell it drives."""
        unit = {inst: inst.split(".")[0] for inst in self.masters
                if inst in synthesized and inst.startswith("u_") and "." in inst}
        for inst in filter(None, (self.driver.get(net) for nets in self.ports.values() for net in nets)):
            unit.setdefault(inst, TOP)
        queue = collections.deque(unit)
        while queue:
            inst = queue.popleft()
            for source in filter(None, (self.driver.get(net) for net in self.in_nets[inst])):
                if source not in unit:
                    unit[source] = unit[inst]
                    queue.append(source)
        for inst in filter(HOLD.match, self.masters):
            end = self.hold_endpoint(inst)[1]
            unit[inst] = TOP if end == "PIN" else unit.get(end, NO_UNIT)
        return unit


# =============================================================================
# Account
# =============================================================================

class Rows:
    def __init__(self, sizes):
        self.sizes, self.rows = sizes, {}

    def area(self, master):
        if master not in self.sizes:
            raise Miss(f"no size for {master} in the kit LEFs")
        return self.sizes[master]

    def add(self, group, label, master, instances, area):
        row = self.rows.setdefault((group, label), {"count": 0, "instances": 0, "area": 0,
                                                    "masters": collections.Counter()})
        row["count"], row["instances"], row["area"] = row["count"] + 1, row["instances"] + instances, row["area"] + area
        row["masters"][master] += 1

    def resize(self, group, old, new, banned):
        same_size = FLAVOR.sub(r"\1", old) == FLAVOR.sub(r"\1", new)
        label = "banned cells replaced in place" if old in banned else "Vt swaps" if same_size else "size changes"
        self.add(group, label, new, 0, self.area(new) - self.area(old))


def scan_swap(rows, netlist, scan):
    after = dict(netlist)
    for name, master in scan.items():
        old = after.get(name)
        if old is None:
            rows.add("scan swap", "cells added by the scan step", master, 1, rows.area(master))
        elif old != master:
            if not (FLOP.match(old) and SCAN_FLOP.match(master)):
                raise Miss(f"{name} changed from {old} to {master} before placement, which is no scan swap")
            rows.add("scan swap", "flops swapped to scan flops", master, 0, rows.area(master) - rows.area(old))
        after[name] = master
    return after


def classify(name, master, graph, sides, eco):
    if name.startswith("spare_") or TIE.match(master):
        return "ports, spares and ties", "spare cells" if name.startswith("spare_") else "tie cells"
    if HOLD.match(name):
        return "hold cells", graph.hold_endpoint(name)[0]
    for pattern, group, label in NAMED_CLASSES + ([ECO_CLASS] if eco else []):
        match = pattern.match(name)
        if match:
            label = label.format(*match.groups()).replace("sram", "SRAM")
            return group, f"{label}, {sides.get(name, 'off the clock ports')}" if group == "clock tree" else label
    return None


def compare(rows, before, after, graph, banned, eco):
    sides, unknown = graph.clock_sides(), []
    for name, master in after.items():
        found = None if name in before else classify(name, master, graph, sides, eco)
        if name in before and before[name] != master:
            rows.resize("replaced" if eco else "setup repair", before[name], master, banned)
        elif found:
            rows.add(*found, master, 1, rows.area(master))
        elif name not in before:
            unknown.append(f"added instance {name} ({master}) fits no class")
    if unknown:
        raise Miss("; ".join(unknown[:10]) + (f"; and {len(unknown) - 10} more" if len(unknown) > 10 else ""))
    for name, master in before.items():
        if name not in after:
            label = "synthesized cells" if not eco else "banned cells split" if master in banned else "other cells"
            rows.add("removed", label, master, -1, -rows.area(master))


def reconcile(rows, start, end):
    """Start plus account against the layout, in cells and area. Both ends
    count every statement read, so that a name given twice shows."""
    start_area, end_area = (sum(rows.area(master) for _, master in cells) for cells in (start, end))
    added = sum(row["instances"] for row in rows.rows.values())
    change = sum(row["area"] for row in rows.rows.values())
    cells_off, area_off = len(start) + added - len(end), start_area + change - end_area
    lines = ["Reconciliation:",
             f"  {len(start):>9,} cells {start_area / 1e6:>12,.2f} um2  start",
             f"  {added:>+9,} cells {change / 1e6:>+12,.2f} um2  account",
             f"  {len(end):>9,} cells {end_area / 1e6:>12,.2f} um2  logic cells of the layout",
             f"  cells {f'DIFFER by {cells_off:+,}' if cells_off else 'match'}, area "
             + (f"DIFFERS by {area_off / 1e6:+.2f} um2" if abs(area_off) >= TOLERANCE_NM2 else "matches")]
    return lines, {"start_cells": len(start), "start_um2": start_area / 1e6, "added_cells": added,
                   "change_um2": change / 1e6, "end_cells": len(end), "end_um2": end_area / 1e6,
                   "pass": not cells_off and abs(area_off) < TOLERANCE_NM2}


# =============================================================================
# Report
# =============================================================================

def row_figures(rows):
    figures = []
    order = lambda item: (GROUPS.index(item[0][0]), -item[1]["count"], item[0][1])
    for (group, label), row in sorted(rows.rows.items(), key=order):
        vts = collections.Counter()
        for master, count in row["masters"].items():
            vts[FLAVOR.sub(r"\2", master)] += count
        figures.append({"group": group, "class": label, "cells": row["count"], "instances_added": row["instances"],
                        "area_um2": round(row["area"] / 1e6, 4), "vt": dict(vts),
                        "slvt_share": vts["SL"] / row["count"], "masters": dict(row["masters"].most_common())})
    return figures


def master_list(masters, limit):
    items = list(masters.items())
    text = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count:,}" for master, count in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def format_table(header, body):
    """Ruled table, which is also an RST simple table."""
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    form = lambda line: " ".join(value.ljust(width) if index in (0, len(line) - 1) else value.rjust(width)
                                 for index, (value, width) in enumerate(zip(line, widths))).rstrip()
    rule = " ".join("=" * width for width in widths)
    return [rule, form(header), rule] + [form(line) for line in body] + [rule]


def text_table(figures):
    body = []
    for group in GROUPS:
        members = [row for row in figures if row["group"] == group]
        if members:
            body.append((group.capitalize(), f"{sum(row['cells'] for row in members):,}",
                         f"{sum(row['area_um2'] for row in members):+,.2f}", "", "", "", "", ""))
        for row in members:
            body.append((f"  {row['class']}", f"{row['cells']:,}", f"{row['area_um2']:+,.2f}",
                         *(f"{row['vt'].get(vt, 0):,}" for vt in ("R", "L", "SL")),
                         f"{row['slvt_share']:.1%}", master_list(row["masters"], 3)))
    return format_table(("Class", "Cells", "Area um2", "R", "L", "SL", "SLVT", "Masters"), body)


def rst_table(figures):
    body = [(f"{row['group'].capitalize()}: {row['class']}", f"{row['cells']:,}", f"{row['area_um2']:+,.2f}",
             f"{row['slvt_share']:.1%}", master_list(row["masters"], 4)) for row in figures]
    return format_table(("Class", "Cells", "Area (um2)", "SLVT", "Masters by count"), body)


def account(title, rows, start, components, graph, synthesized):
    figures, end = row_figures(rows), logic_cells(components)
    lines, balance = reconcile(rows, start, end)
    excluded = collections.Counter(filter(None, (left_out(master) for _, master in components)))
    unit, units = graph.units(synthesized), collections.defaultdict(lambda: [0, 0])
    for name, master in end:
        units[unit.get(name, NO_UNIT)][0] += 1
        units[unit.get(name, NO_UNIT)][1] += master.endswith("_SL")
    units = dict(sorted(units.items(), key=lambda item: -item[1][0]))
    total = (len(end), sum(slvt for _, slvt in units.values()))
    text = [title] + text_table(figures) + [""] + lines + ["", "Left out of the account: " + ", ".join(
        f"{count:,} {kind} cells" for kind, count in sorted(excluded.items())) + ".", "", "SLVT share by unit:"]
    text += [f"  {name:<20} {count:>8,} cells {slvt:>7,} SLVT {slvt / count:>6.1%}"
             for name, (count, slvt) in list(units.items()) + [("all logic cells", total)]]
    result = {"classes": figures, "reconciliation": balance, "left_out": dict(excluded), "units": units}
    return text + [""], rst_table(figures) + [""], result


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cells and area that the layout adds to the netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--scan-def", required=True, help="floorplan DEF after the scan swap")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--eco-def", help="ECO DEF, compared with the routed DEF")
    parser.add_argument("--banned", help="banned masters of the kit update, one a line")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--rst", help="RST table for a run record")
    parser.add_argument("--json", help="figures")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    report, rst, result = [], [], {}
    try:
        netlist = read_netlist(args.netlist)
        scan, _ = read_def(args.scan_def, False)
        routed, nets = read_def(args.layout, True)
        with open(args.banned or os.devnull) as handle:
            banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        sizes, outputs = read_lefs(args.lef_dir, {master for _, master in netlist + routed if MACRO.match(master)})

        # Routed layout against the netlist
        rows, synthesized = Rows(sizes), logic_cells(netlist)
        before = scan_swap(rows, dict(synthesized), dict(logic_cells(scan)))
        graph = Graph(routed, nets, outputs)
        compare(rows, before, dict(logic_cells(routed)), graph, set(), False)
        report, rst, result["layout"] = account(f"Cells that the layout {args.layout} adds to {args.netlist}",
                                                rows, synthesized, routed, graph, dict(synthesized))

        # ECO against the routed layout
        if args.eco_def:
            del graph, nets
            eco, nets = read_def(args.eco_def, True)
            rows, graph = Rows(sizes), Graph(eco, nets, outputs)
            compare(rows, dict(logic_cells(routed)), dict(logic_cells(eco)), graph, banned, True)
            text, table, result["eco"] = account(f"Cells that the ECO {args.eco_def} changes in {args.layout}",
                                                 rows, logic_cells(routed), eco, graph, dict(synthesized))
            report, rst = report + text, rst + table
        passed = all(part["reconciliation"]["pass"] for part in result.values())
    except OSError as error:
        report.append(f"MISS cannot read {error.filename}: {error.strerror}")
        passed = False
    except Miss as miss:
        report.append(f"MISS {miss}")
        passed = False

    # A failed account leaves no table behind, so that no stale one is pasted.
    for path, text in ((args.rst, "\n".join(rst)), (args.json, json.dumps(result, indent=1) + "\n")):
        if path and passed:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        elif path and os.path.exists(path):
            os.remove(path)
    print("\n".join(report))
    print("LAYOUT ACCOUNT PASS" if passed else "LAYOUT ACCOUNT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
