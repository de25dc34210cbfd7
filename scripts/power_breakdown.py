#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : standard-cell power by kind and unit
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
UNITS = ("u_heap", "u_distance", "u_ctrl", "u_staging", "u_nbr_list", "u_results", "u_visited",
         "u_fetch", "u_query", "u_csr", "u_id_fifo")
RESET_UNIT   = "reset synchronizers"
TOP_UNIT     = "top and spares"
UNATTRIBUTED = "unattributed"
UNIT_ORDER   = {unit: rank for rank, unit in enumerate(UNITS + (RESET_UNIT, TOP_UNIT))}
CLOCK_PORTS  = ("clk_core", "clk_cfg")

KINDS = (
    ("clock_above", "Clock tree above the gates"),
    ("clock_below", "Clock tree below the gates"),
    ("gate", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Register data"),
    ("logic", "Combinational logic"),
    ("physical", "Fill, decap and tap cells"),
)
LEAKAGE_KINDS = (
    ("clock_above", "Clock tree above the gates"),
    ("clock_below", "Clock tree below the gates"),
    ("gate", "Clock gates"),
    ("register", "Registers"),
    ("logic", "Combinational logic"),
    ("physical", "Fill, decap and tap cells"),
)
FLAVORS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
UNIT_COLUMNS = ("clock_above", "clock_below", "gate", "register_clock", "register_data", "logic", "leakage")

FLAVOR      = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
MACRO       = re.compile(r"^fakeram")
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE  = re.compile(r"^ICG")
REPEATER    = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_NAME  = re.compile(r"^(clkbuf|clkload)")
SYNTH_GATE  = re.compile(r"^clockgate\$_\d+$")
SPARE_NAME  = re.compile(r"^spare_")
RESET_NAME  = re.compile(r"^u_\w*reset_sync$")
FLAT_NAME   = re.compile(r"^[A-Za-z_][\w]*$")
ACTIVITY    = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
GROUP_INDEX = re.compile(r"(\[\d+\])+$")
GROUP_TAIL  = re.compile(r"\$_\w+$")

HELD_LIMIT  = 0.10
QUIET_LIMIT = 0.01
NEARLY_STILL = 0.001
MAX_GROUPS  = 4
MAX_MASTERS = 15


class Miss(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    except ValueError as error:
        raise Miss(f"cannot parse {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Miss(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Miss(f"{path} has no figure {name}")
        values[name] = float(value)
    return report.get("name", "?"), values


def read_instances(path):
    """Power of every leaf instance in W, as cell, internal, switching, leakage."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Miss(f"{path}:1: expected the columns {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise Miss(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                raise Miss(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Miss(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Miss(f"{path} lists no instance")
    return rows


def read_activity(path):
    """Transitions per second and duty of every pin and port."""
    activity = {}
    depth = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()

            # The loop that applies the values closes the file and is skipped by
            # its braces, so that anything else that is not a value still fails.
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise Miss(f"{path}:{number}: unbalanced braces")
                continue
            if not text:
                continue
            match = ACTIVITY.match(text)
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise ValueError
            except ValueError:
                raise Miss(f"{path}:{number}: cannot parse '{text[:80]}'")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if depth:
        raise Miss(f"{path}: file ends inside a braced block")
    if not activity:
        raise Miss(f"{path} holds no activity")
    return activity


def pin_rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise Miss(f"no activity for pin {key}")
    return activity[key][0]


# =============================================================================
# Cells
# =============================================================================

def name_unit(name):
    """Unit of a cell by its name alone, or None."""
    if "." in name:
        head = name.split(".")[0]
        if RESET_NAME.match(head):
            return RESET_UNIT
        if head.startswith("u_"):
            return head
        return None
    if SPARE_NAME.match(name):
        return TOP_UNIT
    return None


def classify(netlist, power, kit):
    """Kind, unit by name, flavor and power in mW of every netlist cell."""
    names = {name for name, _, _ in netlist}
    extra = sorted(set(power) - names)
    if extra:
        raise Miss(f"{len(extra)} instances of the power table are not in the netlist, such as {extra[0]}")
    cells = []
    for name, master, pins in netlist:
        if name not in power:
            raise Miss(f"cell {name} ({master}) has no row in the power table")
        cell_type, internal, switching, leakage = power[name]
        if cell_type != master:
            raise Miss(f"cell {name} is {master} in the netlist and {cell_type} in the power table")
        flavor = None
        if MACRO.match(master):
            kind = "macro"
        elif PHYSICAL.match(master):
            kind = "physical"
            flavor = FLAVOR.match(master).group(2)
        else:
            match = FLAVOR.match(master)
            if not match or match.group(1) not in kit:
                raise Miss(f"cannot classify cell {name}: {master} is not a cell of the kit")
            flavor = match.group(2)
            if CLOCK_GATE.match(master):
                kind = "gate"
            elif SEQUENTIAL.match(master):
                kind = "register"
            elif CLOCK_NAME.match(name):
                kind = "clock"
            else:
                kind = "logic"
        unit = name_unit(name)

        # A gate that synthesis inferred has no unit in its name. It takes the
        # unit of its registers once the clock network is traced.
        inferred = kind == "gate" and SYNTH_GATE.match(name)
        if kind in ("register", "gate", "macro") and unit is None and not inferred:
            raise Miss(f"cannot classify cell {name}: a {kind} without a unit prefix")
        if unit is None and "." in name:
            raise Miss(f"cannot classify cell {name}: no unit has the prefix {name.split('.')[0]}")
        if unit is None and kind in ("logic", "clock") and not FLAT_NAME.match(name):
            raise Miss(f"cannot classify cell {name}: not a flat name")
        cells.append({"name": name, "master": master, "pins": pins, "kind": kind, "unit": unit,
                      "flavor": flavor, "internal": 1e3 * internal, "switching": 1e3 * switching,
                      "dynamic": 1e3 * (internal + switching), "leakage": 1e3 * leakage})
    return cells


def check_sums(cells, figures):
    """The power table must hold the figures of the report."""
    for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")):
        value = sum(cell[key] for cell in cells)
        if abs(value - figures[figure]) > 1e-3 * max(figures[figure], 1e-3):
            raise Miss(f"the power table sums to {value:.4f} mW of {figure}, the report gives"
                       f" {figures[figure]:.4f}")
    standard = sum(cell["dynamic"] + cell["leakage"] for cell in cells if cell["kind"] != "macro")
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard - expected) > 1e-3 * max(expected, 1e-3):
        raise Miss(f"standard cells of the power table sum to {standard:.4f} mW, the report gives"
                   f" {expected:.4f} (power_mw less macro_power_mw)")


def connect(cells, kit):
    """Driver and sinks of every net. A net that no standard cell drives and
    that reaches a macro is taken as a macro output."""
    driver = {}
    sinks = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        match = FLAVOR.match(cell["master"])
        outputs = kit.get(match.group(1), set()) if match else set()
        cell["outputs"] = [net for pin in outputs for net in cell["pins"].get(pin, [])]
        for net in cell["outputs"]:
            driver[net] = index
    for index, cell in enumerate(cells):
        if cell["kind"] != "macro":
            continue
        for nets in cell["pins"].values():
            for net in nets:
                if net not in driver:
                    driver[net] = index
                    cell["outputs"].append(net)
    for index, cell in enumerate(cells):
        own = set(cell["outputs"])
        cell["inputs"] = []
        for pin, nets in cell["pins"].items():
            for net in nets:
                if net not in own:
                    cell["inputs"].append((pin, net))
                    sinks[net].append(index)
    return driver, sinks


# =============================================================================
# Clock network
# =============================================================================

def trace_clocks(cells, driver):
    """Clock tree cells, and for every clocked cell its source port and gates."""
    roots = {}

    def source(net):
        if net in roots:
            return roots[net]
        roots[net] = (None, [])
        index = driver.get(net)
        if index is None:
            result = (net if net in CLOCK_PORTS else None, [])
        elif cells[index]["kind"] == "gate" and pin_net(cells[index], "CLK"):
            port, gates = source(pin_net(cells[index], "CLK"))
            result = (port, [index] + gates)
        elif (REPEATER.match(cells[index]["master"]) and cells[index]["kind"] in ("clock", "logic")
              and pin_net(cells[index], "A")):
            cells[index]["kind"] = "clock"
            result = source(pin_net(cells[index], "A"))
        else:
            result = (None, [])
        roots[net] = result
        return result

    for cell in cells:
        if cell["kind"] in ("register", "gate"):
            net = pin_net(cell, "CLK")
        elif cell["kind"] == "macro":
            net = pin_net(cell, "clk")
        else:
            continue
        cell["clock_port"], cell["gates"] = source(net) if net else (None, [])


def pin_net(cell, pin):
    nets = cell["pins"].get(pin)
    return nets[0] if nets else None


def place_gates(cells):
    """Unit of every clock gate without one, by the majority of the registers
    behind it. Returns the number of gates placed and of those whose
    registers belong to more than one unit."""
    behind = collections.defaultdict(collections.Counter)
    for cell in cells:
        if cell["kind"] == "register":
            for gate in cell["gates"]:
                behind[gate][cell["unit"]] += 1
    placed = mixed = 0
    for index, cell in enumerate(cells):
        if cell["kind"] != "gate":
            continue
        votes = behind.get(index)
        if not votes:
            raise Miss(f"cannot classify cell {cell['name']}: a clock gate with no register behind it")
        cell["behind"] = dict(votes)
        if cell["unit"] is None:
            cell["unit"] = max(votes, key=lambda unit: (votes[unit], -UNIT_ORDER.get(unit, 99)))
            cell["method"] = "registers"
            placed += 1
            mixed += len(votes) > 1
    return placed, mixed


def mark_tree(cells, driver):
    """Mark every clock tree cell as above the gates or below one."""
    below = {}

    def gated(index):
        if index in below:
            return below[index]
        below[index] = False
        net = pin_net(cells[index], "A")
        source = driver.get(net) if net else None
        if source is None:
            result = False
        elif cells[source]["kind"] == "gate":
            result = True
        elif cells[source]["kind"] == "clock":
            result = gated(source)
        else:
            result = False
        below[index] = result
        return result

    for index, cell in enumerate(cells):
        if cell["kind"] == "clock":
            cell["tree"] = "clock_below" if gated(index) else "clock_above"


def clock_shares(cells, sinks):
    """Units of the clocked cells below every clock tree cell, by count, and
    the clock tree power that each clocked cell takes, in equal shares of
    every tree cell above it."""
    shares = {}

    def below(index):
        if index in shares:
            return shares[index]
        shares[index] = collections.Counter()
        counts = collections.Counter()
        for net in cells[index]["outputs"]:
            for sink in sinks.get(net, []):
                if cells[sink]["kind"] == "clock":
                    counts.update(below(sink))
                else:
                    counts[cells[sink]["unit"] or UNATTRIBUTED] += 1
        shares[index] = counts
        return counts

    for index, cell in enumerate(cells):
        if cell["kind"] == "clock":
            below(index)

    # Tree power per clocked cell, from the top of each tree down
    def hand_down(index, inherited):
        leaves = sum(shares[index].values())
        each = inherited + (cells[index]["dynamic"] / leaves if leaves else 0.0)
        for net in cells[index]["outputs"]:
            for sink in sinks.get(net, []):
                if cells[sink]["kind"] == "clock":
                    hand_down(sink, each)
                else:
                    cells[sink]["tree_power"] = cells[sink].get("tree_power", 0.0) + each

    driven = {sink for index, cell in enumerate(cells) if cell["kind"] == "clock"
              for net in cell["outputs"] for sink in sinks.get(net, [])}
    for index, cell in enumerate(cells):
        if cell["kind"] == "clock" and index not in driven:
            hand_down(index, 0.0)
    return shares


# =============================================================================
# Units of unnamed cells
# =============================================================================

def attribute_logic(cells, driver, sinks, levels):
    """Unit of every unnamed cell, from the named cells that its nets reach
    first. Returns the number of cells found at each level."""
    found = collections.Counter()
    voters = {index for index, cell in enumerate(cells)
              if cell["unit"] and cell["kind"] in ("register", "gate", "macro", "logic")}
    walkers = {index for index, cell in enumerate(cells) if cell["kind"] == "logic" and not cell["unit"]}

    for start in sorted(walkers):
        seen = {start}
        frontier = [start]
        for level in range(1, levels + 1):
            votes = collections.Counter()
            upstream = collections.Counter()
            following = []
            for index in frontier:
                cell = cells[index]
                for _, net in cell["inputs"]:
                    source = driver.get(net)
                    if source is None or source in seen:
                        continue
                    seen.add(source)
                    if source in voters:
                        votes[cells[source]["unit"]] += 1
                        upstream[cells[source]["unit"]] += 1
                    elif source in walkers:
                        following.append(source)
                for net in cell["outputs"]:
                    for sink in sinks.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if sink in voters:
                            votes[cells[sink]["unit"]] += 1
                        elif sink in walkers:
                            following.append(sink)

            # A tie goes to the side that drives the cell, then to the listed order.
            if votes:
                unit = max(votes, key=lambda name: (votes[name], upstream[name], -UNIT_ORDER.get(name, 99)))
                cells[start]["unit"] = unit
                cells[start]["method"] = f"nets, level {level}"
                found[level] += 1
                break
            frontier = following
            if not frontier:
                break
        if not cells[start]["unit"]:
            cells[start]["method"] = "unattributed"
    return found


# =============================================================================
# Registers
# =============================================================================

def register_activity(cells, activity, kit):
    full = {}
    for port in CLOCK_PORTS:
        if port not in activity:
            raise Miss(f"no activity for clock port {port}")
        full[port] = activity[port][0]
    registers = []
    for cell in cells:
        if cell["kind"] != "register":
            continue
        outputs = kit.get(FLAVOR.match(cell["master"]).group(1), set()) & {"Q", "QN"}
        if len(outputs) != 1:
            raise Miss(f"cannot classify register {cell['name']}: no single Q or QN pin")
        output = outputs.pop()
        cell["clock_rate"] = pin_rate(activity, cell["name"], "CLK")
        cell["data_rate"] = pin_rate(activity, cell["name"], "D")
        cell["output_rate"] = pin_rate(activity, cell["name"], output)
        cell["held"] = cell["data_rate"] == 0 and cell["output_rate"] == 0
        port = cell["clock_port"]
        cell["full_rate"] = full.get(port, 0.0)
        cell["cycle_toggle"] = cell["output_rate"] / (cell["full_rate"] / 2) if cell["full_rate"] else 0.0
        registers.append(cell)
    return registers, full


def split_registers(registers):
    """Clock-pin and data power of every register. A register whose D and Q
    never toggle is all clock. Any other takes the mean of the reference
    registers of its master at its clock rate, or else their energy per clock
    transition at any rate. The reference registers of a master are its still
    ones, or where it has none, those whose D and Q toggle on fewer than
    NEARLY_STILL of the clock transitions, or else those of the same cell at
    another threshold voltage."""
    reference = collections.defaultdict(list)
    basis = {}
    for cell in registers:
        if cell["held"] and cell["clock_rate"] > 0:
            reference[(cell["master"], cell["clock_rate"])].append(cell["dynamic"])
            basis[cell["master"]] = "still"
    for cell in registers:
        rate = cell["clock_rate"]
        if (cell["master"] not in basis or basis[cell["master"]] == "nearly still") and rate > 0 \
                and max(cell["data_rate"], cell["output_rate"]) < NEARLY_STILL * rate:
            reference[(cell["master"], rate)].append(cell["dynamic"])
            basis[cell["master"]] = "nearly still"
    per_edge = collections.defaultdict(lambda: [0.0, 0.0])
    for (master, rate), values in reference.items():
        per_edge[master][0] += sum(values)
        per_edge[master][1] += rate * len(values)

    # A master with no reference of its own borrows the energy of the same cell
    # at another threshold voltage, RVT first.
    for master in sorted({cell["master"] for cell in registers} - set(basis)):
        stem = FLAVOR.match(master).group(1)
        for flavor, _ in FLAVORS:
            other = stem + flavor
            if other != master and per_edge[other][1] > 0:
                per_edge[master] = list(per_edge[other])
                basis[master] = other
                break

    methods = collections.Counter()
    for cell in registers:
        key = (cell["master"], cell["clock_rate"])
        if cell["clock_rate"] == 0:
            estimate, method = 0.0, "clock stopped"
        elif cell["held"]:
            estimate, method = cell["dynamic"], "still"
        elif key in reference:
            estimate, method = sum(reference[key]) / len(reference[key]), "same rate"
        elif per_edge[cell["master"]][1] > 0:
            energy, edges = per_edge[cell["master"]]
            estimate, method = energy / edges * cell["clock_rate"], "scaled to rate"
        else:
            raise Miss(f"no register of {cell['master']} holds still, so the clock power of "
                       f"{cell['name']} cannot be split")
        cell["clock_part"] = min(estimate, cell["dynamic"])
        cell["data_part"] = cell["dynamic"] - cell["clock_part"]
        cell["split"] = method
        methods[method] += 1

    masters = []
    for master in sorted({cell["master"] for cell in registers}):
        own = [cell for cell in registers if cell["master"] == master]
        energy, edges = per_edge[master]
        masters.append({
            "master": master,
            "registers": len(own),
            "reference": basis.get(master, "none"),
            "references": sum(len(values) for key, values in reference.items() if key[0] == master),
            "rates_with_reference": sum(1 for key in reference if key[0] == master),
            "rates": len({cell["clock_rate"] for cell in own if cell["clock_rate"] > 0}),
            "clock_energy_fj": 1e12 * energy / edges if edges else None,
            "methods": dict(collections.Counter(cell["split"] for cell in own)),
        })
    return methods, masters


def group_name(name):
    return GROUP_INDEX.sub("", GROUP_TAIL.sub("", name))


# =============================================================================
# Breakdown
# =============================================================================

def breakdown(cells, shares, registers):
    kinds = collections.defaultdict(lambda: [0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(collections.Counter)
    for index, cell in enumerate(cells):
        if cell["kind"] == "macro":
            continue
        kind = cell.get("tree", cell["kind"])
        leakage[cell["flavor"]][0] += 1
        leakage[cell["flavor"]][1] += cell["leakage"]
        if cell["kind"] == "register":
            kinds["register_clock"][0] += 1
            kinds["register_clock"][1] += cell["clock_part"]
            kinds["register_data"][1] += cell["data_part"]
        else:
            kinds[kind][0] += 1
            kinds[kind][1] += cell["dynamic"]

        # Clock tree cells are shared out over the units of their sinks.
        if cell["kind"] == "clock":
            share = shares.get(index) or collections.Counter({UNATTRIBUTED: 1})
            whole = sum(share.values())
            for unit, number in share.items():
                units[unit][kind] += cell["dynamic"] * number / whole
                units[unit]["leakage"] += cell["leakage"] * number / whole
                units[unit]["cells"] += number / whole
            counts["clock"]["sinks" if index in shares and shares[index] else "unattributed"] += 1
            continue
        unit = cell["unit"] or (TOP_UNIT if cell["kind"] == "physical" else UNATTRIBUTED)
        units[unit]["cells"] += 1
        units[unit]["leakage"] += cell["leakage"]
        if cell["kind"] == "register":
            units[unit]["registers"] += 1
            units[unit]["register_clock"] += cell["clock_part"]
            units[unit]["register_data"] += cell["data_part"]
        elif cell["kind"] == "gate":
            units[unit]["gate"] += cell["dynamic"]
        else:
            units[unit]["logic"] += cell["dynamic"]
        counts[cell["kind"]][cell.get("method", "name")] += 1
    return kinds, leakage, units, counts


def leakage_table(cells):
    """Leakage by kind and threshold voltage, and by master. Clock tree cells
    by master and side of the gates."""
    by_kind = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    masters = collections.defaultdict(lambda: {"cells": 0, "leakage": 0.0, "clock_cells": 0})
    tree = collections.defaultdict(lambda: collections.defaultdict(float))
    for cell in cells:
        if cell["kind"] == "macro":
            continue
        kind = cell.get("tree", cell["kind"])
        if cell["kind"] == "clock":
            entry = tree[cell["master"]]
            entry[kind + "_cells"] += 1
            entry[kind] += cell["dynamic"]
            entry[kind + "_leakage"] += cell["leakage"]
        by_kind[kind][cell["flavor"]][0] += 1
        by_kind[kind][cell["flavor"]][1] += cell["leakage"]
        entry = masters[cell["master"]]
        entry["cells"] += 1
        entry["leakage"] += cell["leakage"]
        entry["clock_cells"] += cell["kind"] in ("clock", "gate")
    ranked = [dict(master=master, flavor=FLAVOR.match(master).group(2), **entry)
              for master, entry in sorted(masters.items(), key=lambda item: -item[1]["leakage"])]
    tree = [dict(master=master, **entry) for master, entry
            in sorted(tree.items(), key=lambda item: -(item[1]["clock_above"] + item[1]["clock_below"]))]
    return by_kind, ranked, tree


def register_table(registers):
    """Registers on the full clock and registers behind gates, by unit, and
    the free-running register groups."""
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for cell in registers:
        entry = table[cell["unit"]]
        power = cell["dynamic"] + cell["leakage"]
        tree = cell.get("tree_power", 0.0)
        full = cell["full_rate"]
        if cell["gates"]:
            entry["gated"] += 1
            entry["gated_rate"] += cell["clock_rate"] / full if full else 0.0
            entry["gated_power"] += power
            entry["gated_clock"] += cell["clock_part"]
            entry["gated_tree"] += tree
            if full and cell["clock_rate"] >= 0.999 * full:
                entry["gated_full"] += 1
            continue
        if not full or cell["clock_rate"] < 0.999 * full:
            entry["other"] += 1
            continue
        entry["free"] += 1
        entry["free_power"] += power
        entry["free_clock"] += cell["clock_part"]
        entry["free_tree"] += tree
        if cell["cycle_toggle"] < HELD_LIMIT:
            entry["held"] += 1
            entry["held_power"] += power
            entry["held_clock"] += cell["clock_part"]
            entry["held_tree"] += tree
        if cell["cycle_toggle"] < QUIET_LIMIT:
            entry["quiet"] += 1
            entry["quiet_power"] += power
        group = groups[(cell["unit"], group_name(cell["name"]))]
        group["bits"] += 1
        group["toggle"] += cell["cycle_toggle"]
        group["power"] += power
        group["clock"] += cell["clock_part"]
        group["tree"] += tree
        if cell["cycle_toggle"] < HELD_LIMIT:
            group["held"] += 1
    return table, groups


def gate_table(cells, registers, activity, full):
    gates = {}
    for index, cell in enumerate(cells):
        if cell["kind"] == "gate":
            rate = full.get(cell["clock_port"], 0.0)
            gates[index] = {"gate": cell["name"], "unit": cell["unit"], "placed_by": cell.get("method", "name"),
                            "behind": cell["behind"], "registers": 0,
                            "clock_rate": pin_rate(activity, cell["name"], "GCLK") / rate if rate else 0.0,
                            "power": cell["dynamic"] + cell["leakage"]}
    for cell in registers:
        if cell["gates"]:
            gates[cell["gates"][0]]["registers"] += 1
    return list(gates.values())


# =============================================================================
# Output
# =============================================================================

def rst_table(columns, rows, total=None):
    """Simple table. Columns are (title, align) with align '<' or '>'."""
    texts = [[str(value) for value in row] for row in rows + ([total] if total else [])]
    widths = [max([len(title)] + [len(row[number]) for row in texts])
              for number, (title, _) in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(f"{value:{align}{width}}" for value, (_, align), width
                        in zip(values, columns, widths)).rstrip()

    lines = [rule, line([title for title, _ in columns]), rule]
    lines += [line(row) for row in texts]
    return lines + [rule, ""]


def paragraph(*sentences):
    return [" ".join(sentences), ""]


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,.0f}"


def percent(value, whole):
    return f"{100 * value / whole:.1f}%" if whole else "-"


def unit_power(entry):
    return sum(value for key, value in entry.items() if key in UNIT_COLUMNS)


def unit_order(units):
    special = (RESET_UNIT, TOP_UNIT, UNATTRIBUTED)
    named = sorted((unit for unit in units if unit not in special), key=lambda unit: -unit_power(units[unit]))
    return named + [unit for unit in special if unit in units]


def signoff_lines(name, figures, cells):
    """Figures of the report beside the same sums from the power table."""
    sums = collections.defaultdict(float)
    for cell in cells:
        power = cell["dynamic"] + cell["leakage"]
        sums["internal_power_mw"] += cell["internal"]
        sums["switching_power_mw"] += cell["switching"]
        sums["leakage_power_mw"] += cell["leakage"]
        group = {"clock": "clock_power_mw", "gate": "clock_power_mw", "register": "sequential_power_mw",
                 "macro": "macro_power_mw"}.get(cell["kind"], "combinational_power_mw")
        sums[group] += power
    standard = figures["power_mw"] - figures["macro_power_mw"]
    rows = [[f"``{key}``", mw(figures[key]), mw(sums[key]) if key in sums else "-"] for key in FIGURES]
    rows.append(["Standard cells (``power_mw`` less ``macro_power_mw``)", mw(standard),
                 mw(sum(cell["dynamic"] + cell["leakage"] for cell in cells if cell["kind"] != "macro"))])
    lines = paragraph(f"Sign-off run ``{name}`` reported the power below for the workload run of the testbench"
                      " at the typical corner, beside the same sums over the rows of its instance table.",
                      "The clock group of the report holds the clock tree and the clock gates, and the"
                      " sequential group the registers. The instance table holds only the switching power"
                      " of the nets that the macros drive, and the rest of the macro power comes from the"
                      " macro power setting of the sign-off.")
    lines += rst_table([("Figure", "<"), ("Report mW", ">"), ("Instances mW", ">")], rows)
    return lines, standard


def kind_lines(kinds, leakage, standard):
    lines = paragraph("Standard-cell power is broken down by kind below. The first seven rows are internal and"
                      " switching power, and leakage is listed by threshold voltage over every kind.",
                      "The clock tree above the gates runs from the clock ports to the clock gates, the"
                      " free-running registers and the macros. The tree below the gates is made of the buffers"
                      " and inverters on the gated clock nets.")
    rows = []
    for key, title in KINDS:
        cells = "" if key == "register_data" else count(kinds[key][0])
        rows.append([title, cells, mw(kinds[key][1]), percent(kinds[key][1], standard)])
    for flavor, title in FLAVORS:
        rows.append([f"Leakage, {title}", count(leakage[flavor][0]), mw(leakage[flavor][1]),
                     percent(leakage[flavor][1], standard)])
    total = sum(value for _, value in kinds.values()) + sum(value for _, value in leakage.values())
    cells = sum(number for number, _ in leakage.values())
    lines += rst_table([("Kind", "<"), ("Cells", ">"), ("mW", ">"), ("Share", ">")], rows,
                       ["Total", count(cells), mw(total), percent(total, standard)])
    return lines, total


def leakage_lines(by_kind, ranked, leakage):
    whole = sum(value for _, value in leakage.values())
    lines = paragraph("Leakage is broken down by kind and threshold voltage below, in mW. Register leakage is"
                      " not split between the clock pin and the data.")
    rows = []
    for key, title in LEAKAGE_KINDS:
        entry = by_kind.get(key, {})
        power = sum(value for _, value in entry.values())
        rows.append([title, count(sum(number for number, _ in entry.values()))]
                    + [mw(entry[flavor][1]) if flavor in entry else mw(0.0) for flavor, _ in FLAVORS]
                    + [mw(power), percent(power, whole)])
    lines += rst_table([("Kind", "<"), ("Cells", ">")] + [(title, ">") for _, title in FLAVORS]
                       + [("Total", ">"), ("Share", ">")], rows,
                       ["Total", count(sum(number for number, _ in leakage.values()))]
                       + [mw(leakage[flavor][1]) for flavor, _ in FLAVORS] + [mw(whole), "100.0%"])

    lines += paragraph(f"The {MAX_MASTERS} masters with the most leakage are listed below, with the cells of each"
                       " that serve the clock network (tree cells and gates).")
    rows = []
    for entry in ranked[:MAX_MASTERS]:
        rows.append([f"``{entry['master']}``", count(entry["cells"]), count(entry["clock_cells"]),
                     f"{1e6 * entry['leakage'] / entry['cells']:.1f}", mw(entry["leakage"]),
                     percent(entry["leakage"], whole)])
    rest = ranked[MAX_MASTERS:]
    rows.append([f"Other {len(rest)} masters", count(sum(entry["cells"] for entry in rest)),
                 count(sum(entry["clock_cells"] for entry in rest)), "",
                 mw(sum(entry["leakage"] for entry in rest)),
                 percent(sum(entry["leakage"] for entry in rest), whole)])
    lines += rst_table([("Master", "<"), ("Cells", ">"), ("Clock", ">"), ("nW each", ">"), ("mW", ">"),
                        ("Share", ">")], rows)
    return lines


def split_lines(methods, masters, registers):
    lines = paragraph(
        f"The internal and switching power of each of the {len(registers):,} registers is split into a"
        " clock-pin part and a data part, from the registers themselves. A register whose D and Q pins never"
        f" toggle in the run is all clock ({methods.get('still', 0):,} registers). For the others, the clock"
        " part is the mean power of the reference registers of the same master at the same clock-pin rate,"
        " or where none runs at that rate, their energy per clock transition scaled to the rate. The"
        " reference registers of a master are its still registers, or where it has none, those whose D and"
        f" Q toggle on fewer than {NEARLY_STILL:.1%} of their clock transitions, or else the reference"
        " registers of the same cell at another threshold voltage. A register whose clock never toggles has"
        " no clock part, and no clock part exceeds the register's own power. The split of each master is"
        " listed below.")
    rows = []
    for master in masters:
        energy = master["clock_energy_fj"]
        own = master["methods"]
        rows.append([master["master"], count(master["registers"]), master["reference"],
                     count(master["references"]), f"{master['rates_with_reference']} of {master['rates']}",
                     f"{energy:.2f}" if energy is not None else "-", count(own.get("still", 0)),
                     count(own.get("same rate", 0)), count(own.get("scaled to rate", 0)),
                     count(own.get("clock stopped", 0))])
    lines += rst_table([("Master", "<"), ("Registers", ">"), ("Reference", "<"), ("Count", ">"),
                        ("Rates", ">"), ("fJ", ">"), ("Still", ">"), ("Same rate", ">"), ("Scaled", ">"),
                        ("Stopped", ">")], rows)
    lines += paragraph("\"Count\" gives the reference registers of the master and \"Rates\" the clock-pin"
                       " rates at which they run, of those at which the master is clocked. \"fJ\" is their"
                       " energy per clock transition. The last four columns count the registers that were"
                       " still, took the mean at their own rate, took the scaled energy, or had no clock part"
                       " because their clock never toggled in the run (the tied spare flops, and registers"
                       " whose gate stayed closed).")
    return lines


def unit_lines(units, order, counts, found, levels, standard, placed, mixed):
    lines = paragraph("Standard-cell power is broken down by unit below. The columns before leakage hold"
                      " internal and switching power, by the kinds of the table above.")
    rows = []
    for unit in order:
        entry = units[unit]
        rows.append([unit, count(entry["cells"]), count(entry["registers"])]
                    + [mw(entry[key]) for key in UNIT_COLUMNS]
                    + [mw(unit_power(entry)), percent(unit_power(entry), standard)])
    whole = collections.defaultdict(float)
    for unit in order:
        for key, value in units[unit].items():
            whole[key] += value
    total = unit_power(whole)
    lines += rst_table([("Unit", "<"), ("Cells", ">"), ("Registers", ">"), ("Tree above", ">"),
                        ("Tree below", ">"), ("Gates", ">"), ("Reg. clock", ">"), ("Reg. data", ">"),
                        ("Logic", ">"), ("Leakage", ">"), ("Total", ">"), ("Share", ">")], rows,
                       ["Total", count(whole["cells"]), count(whole["registers"])]
                       + [mw(whole[key]) for key in UNIT_COLUMNS] + [mw(total), percent(total, standard)])
    walked = sum(found.values())
    level_text = ", ".join(f"{found[level]:,} at level {level}" for level in sorted(found))
    lines += paragraph(
        "Registers, clock gates, macros and other named cells take the unit of their name prefix"
        f" ({counts['logic'].get('name', 0):,} of them are logic cells). The reset synchronizers form a row"
        " of their own, and the spare, fill, decap and tap cells go to the top.",
        "A clock gate that synthesis inferred (``clockgate$_N``) carries no unit in its name. It takes the unit"
        " to which most of the registers behind it belong, counted through the clock tree cells below it and"
        " through any gate further down. A tie goes to the unit that comes first in the script's unit list."
        f" A gate with no register behind it stops the breakdown. {placed:,} gates were placed this way, and"
        f" {mixed:,} of them have registers of more than one unit.",
        "An unnamed logic cell takes the unit that is most frequent among the named cells that its nets reach"
        " first, walking from its inputs to their drivers and from its outputs to their sinks, through other"
        f" unnamed cells, for up to {levels} levels ({walked:,} cells: {level_text}). A tie goes to the unit"
        " that drives the cell more often. Cells that reach no named cell within these levels are"
        f" unattributed ({counts['logic'].get('unattributed', 0):,} cells).",
        "A clock tree cell is shared out over the units of the registers, clock gates and macros below it,"
        " through the tree, by their count, and so is its place in the cell column. A gate counts as one"
        " sink of the tree above it, and the tree below a gate is shared over the registers that it"
        " clocks"
        f" ({counts['clock'].get('sinks', 0):,} cells, {counts['clock'].get('unattributed', 0):,} of them"
        " with no clocked cell below).")
    return lines, total


def clock_lines(units, table, order, tree):
    lines = paragraph(
        "The clock network of each unit is listed below: its share of the clock tree above and below the"
        " gates, its clock gates, and the clock pins of its free-running and gated registers. All figures"
        " are internal and switching power in mW, without leakage.")
    keys = ("clock_above", "clock_below", "gate")
    rows = []
    sums = collections.defaultdict(float)
    for unit in order:
        entry = table.get(unit, {})
        values = [units[unit][key] for key in keys]
        values += [entry.get("free", 0), entry.get("free_clock", 0.0), entry.get("gated", 0),
                   entry.get("gated_clock", 0.0)]
        if not any(values):
            continue
        for key, value in zip(keys + ("free", "free_clock", "gated", "gated_clock"), values):
            sums[key] += value
        network = sum(values[:3]) + values[4] + values[6]
        sums["network"] += network
        rows.append([unit] + [mw(value) for value in values[:3]]
                    + [count(values[3]), mw(values[4]), count(values[5]), mw(values[6]), mw(network)])
    lines += rst_table([("Unit", "<"), ("Tree above", ">"), ("Tree below", ">"), ("Gates", ">"),
                        ("Free-running", ">"), ("Clock pins", ">"), ("Gated", ">"), ("Clock pins", ">"),
                        ("Clock network", ">")], rows,
                       ["Total"] + [mw(sums[key]) for key in keys]
                       + [count(sums["free"]), mw(sums["free_clock"]), count(sums["gated"]),
                          mw(sums["gated_clock"]), mw(sums["network"])])

    lines += paragraph("The clock tree cells are listed below by master, above and below the gates, with"
                       " internal and switching power and leakage in mW.")
    keys = ("clock_above_cells", "clock_above", "clock_above_leakage",
            "clock_below_cells", "clock_below", "clock_below_leakage")
    rows = []
    sums = collections.defaultdict(float)
    for entry in tree:
        for key in keys:
            sums[key] += entry.get(key, 0.0)
        rows.append([f"``{entry['master']}``"] + [count(entry.get(key, 0)) if key.endswith("_cells")
                                                  else mw(entry.get(key, 0.0)) for key in keys])
    lines += rst_table([("Master", "<"), ("Above", ">"), ("mW", ">"), ("Leakage", ">"), ("Below", ">"),
                        ("mW", ">"), ("Leakage", ">")], rows,
                       ["Total"] + [count(sums[key]) if key.endswith("_cells") else mw(sums[key]) for key in keys])
    return lines


def register_lines(table, groups, gates, order, full):
    clocks = " and ".join(f"{port} at {rate / 2e6:.0f} MHz" for port, rate in full.items())
    lines = paragraph(
        f"Registers that are not behind a clock gate see every edge of their clock ({clocks}). They are"
        f" listed below by unit, with those whose Q changes in under {HELD_LIMIT:.0%} and under"
        f" {QUIET_LIMIT:.0%} of the cycles of the workload run. Power is the whole register's, with leakage.",
        "For the registers under 10%, the clock-pin part of that power is given, and the clock tree power"
        " that they take, which is each tree cell's internal and switching power in equal shares over the"
        " registers, gates and macros below it.")
    rows = []
    sums = collections.defaultdict(float)
    keys = ("free", "free_power", "held", "held_power", "held_clock", "held_tree", "quiet", "quiet_power")
    for unit in order:
        entry = table.get(unit)
        if not entry or not (entry["free"] or entry["gated"]):
            continue
        for key in keys:
            sums[key] += entry[key]
        rows.append([unit] + [count(entry[key]) if key in ("free", "held", "quiet") else mw(entry[key])
                              for key in keys])
    lines += rst_table([("Unit", "<"), ("Free-running", ">"), ("mW", ">"), (f"Q < {HELD_LIMIT:.0%}", ">"),
                        ("mW", ">"), ("Clock pins", ">"), ("Clock tree", ">"), (f"Q < {QUIET_LIMIT:.0%}", ">"),
                        ("mW", ">")], rows,
                       ["Total"] + [count(sums[key]) if key in ("free", "held", "quiet") else mw(sums[key])
                                    for key in keys])

    lines += paragraph(
        f"The largest groups of free-running registers whose mean Q toggle rate is under {HELD_LIMIT:.0%}"
        f" of cycles are listed below, by power and up to {MAX_GROUPS} for each unit. A group is a register"
        " name without its bit indexes and synthesis suffix, and its toggle rate is the mean over its bits"
        " of Q changes per cycle.")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    rows = []
    for unit in order:
        own = [(key, group) for key, group in ranked
               if key[0] == unit and group["toggle"] / group["bits"] < HELD_LIMIT][:MAX_GROUPS]
        for (_, name), group in own:
            rows.append([unit, f"``{name}``", count(group["bits"]), count(group["held"]),
                         f"{100 * group['toggle'] / group['bits']:.2f}%", mw(group["power"]),
                         mw(group["clock"]), mw(group["tree"])])
    lines += rst_table([("Unit", "<"), ("Group", "<"), ("Bits", ">"), (f"Q < {HELD_LIMIT:.0%}", ">"),
                        ("Toggle", ">"), ("mW", ">"), ("Clock pins", ">"), ("Clock tree", ">")], rows)

    lines += paragraph("Registers that are already behind a clock gate are listed below, with their mean clock"
                       " rate as a share of the full clock. Power is the whole register's, with leakage.")
    rows = []
    sums = collections.defaultdict(float)
    for unit in order:
        entry = table.get(unit)
        if not entry or not entry["gated"]:
            continue
        own = sum(1 for gate in gates if gate["unit"] == unit)
        for key in ("gated", "gated_rate", "gated_power", "gated_clock", "gated_tree", "gated_full"):
            sums[key] += entry[key]
        sums["gates"] += own
        rows.append([unit, count(own), count(entry["gated"]), percent(entry["gated_rate"], entry["gated"]),
                     mw(entry["gated_power"]), mw(entry["gated_clock"]), mw(entry["gated_tree"]),
                     count(entry["gated_full"])])
    lines += rst_table([("Unit", "<"), ("Gates", ">"), ("Registers", ">"), ("Clock rate", ">"), ("mW", ">"),
                        ("Clock pins", ">"), ("Clock tree", ">"), ("Never closed", ">")], rows,
                       ["Total", count(sums["gates"]), count(sums["gated"]), percent(sums["gated_rate"],
                                                                                     sums["gated"]),
                        mw(sums["gated_power"]), mw(sums["gated_clock"]), mw(sums["gated_tree"]),
                        count(sums["gated_full"])])
    other = sum(entry["other"] for entry in table.values())
    lines += paragraph(f"\"Never closed\" counts gated registers whose clock ran at the full rate. {count(other)}"
                       " registers are neither behind a gate nor on a full clock, because their clock pin is"
                       " tied (the spare flops).")
    return lines


def write_outputs(out, report_name, sources, figures, cells, kinds, leakage, units, counts, found, levels,
                  methods, masters, registers, table, groups, gates, full, placed, mixed, by_kind, ranked,
                  tree):
    order = unit_order(units)
    lines = [f".. Generated by scripts/power_breakdown.py from sign-off run {report_name}.", ""]
    text, standard = signoff_lines(report_name, figures, cells)
    lines += text
    text, kind_total = kind_lines(kinds, leakage, standard)
    lines += text
    lines += leakage_lines(by_kind, ranked, leakage)
    lines += split_lines(methods, masters, registers)
    text, unit_total = unit_lines(units, order, counts, found, levels, standard, placed, mixed)
    lines += text
    lines += clock_lines(units, table, order, tree)
    lines += register_lines(table, groups, gates, order, full)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "power_breakdown.rst"), "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    data = {
        "generator": "scripts/power_breakdown.py",
        "signoff": report_name,
        "inputs": sources,
        "figures_mw": figures,
        "standard_cell_mw": standard,
        "kinds_mw": {key: {"cells": kinds[key][0], "power": kinds[key][1]} for key, _ in KINDS},
        "leakage_mw": {title: {"cells": leakage[flavor][0], "power": leakage[flavor][1]}
                       for flavor, title in FLAVORS},
        "leakage_by_kind_mw": {key: {title: {"cells": by_kind[key][flavor][0], "power": by_kind[key][flavor][1]}
                                     for flavor, title in FLAVORS if flavor in by_kind[key]}
                               for key, _ in LEAKAGE_KINDS if key in by_kind},
        "leakage_by_master_mw": ranked,
        "clock_tree_by_master_mw": tree,
        "gate_placement": {"rule": "majority unit of the registers behind the gate, through the clock tree"
                                   " cells below it and any further gate, ties to the unit first in UNITS",
                           "placed": placed, "mixed": mixed},
        "register_split": {"still_limit": NEARLY_STILL, "methods": dict(methods), "masters": masters},
        "units_mw": {unit: dict(units[unit]) for unit in order},
        "attribution": {"levels": levels, "by_level": {str(level): number for level, number in sorted(found.items())},
                        "counts": {kind: dict(value) for kind, value in counts.items()}},
        "clock_transitions_per_s": full,
        "registers_by_unit": {unit: dict(table[unit]) for unit in order if unit in table},
        "free_running_groups": [dict(unit=unit, group=name, **group) for (unit, name), group
                                in sorted(groups.items(), key=lambda item: -item[1]["power"])],
        "gates": gates,
    }
    with open(os.path.join(out, "power_breakdown.json"), "w") as handle:
        json.dump(data, handle, indent=1)
    return standard, kind_total, unit_total, order


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by kind and unit")
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json, power/ and activity/")
    parser.add_argument("--netlist", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--out", required=True, help="folder for power_breakdown.rst and .json")
    parser.add_argument("--levels", type=int, default=4, help="net levels that an unnamed cell is traced over")
    args = parser.parse_args()

    sources = {
        "report": os.path.join(args.signoff, "report.json"),
        "instances": os.path.join(args.signoff, "power", "instances.tsv"),
        "activity": os.path.join(args.signoff, "activity", "activity.tcl"),
        "netlist": args.netlist,
    }
    try:
        for path in sources.values():
            if not os.path.isfile(path):
                raise Miss(f"missing file {path}")
        report_name, figures = read_report(sources["report"])
        power = read_instances(sources["instances"])
        activity = read_activity(sources["activity"])
        kit = cell_count.output_pins()
        try:
            netlist, _ = cell_count.read_netlist(sources["netlist"])
        except cell_count.Miss as miss:
            raise Miss(str(miss))
        cells = classify(netlist, power, kit)
        check_sums(cells, figures)

        driver, sinks = connect(cells, kit)
        trace_clocks(cells, driver)
        placed, mixed = place_gates(cells)
        mark_tree(cells, driver)
        found = attribute_logic(cells, driver, sinks, args.levels)
        shares = clock_shares(cells, sinks)
        registers, full = register_activity(cells, activity, kit)
        methods, masters = split_registers(registers)
        kinds, leakage, units, counts = breakdown(cells, shares, registers)
        by_kind, ranked, tree = leakage_table(cells)
        table, groups = register_table(registers)
        gates = gate_table(cells, registers, activity, full)
        standard, kind_total, unit_total, order = write_outputs(
            args.out, report_name, sources, figures, cells, kinds, leakage, units, counts, found, args.levels,
            methods, masters, registers, table, groups, gates, full, placed, mixed, by_kind, ranked, tree)
        for label, value in (("kinds", kind_total), ("units", unit_total)):
            if abs(value - standard) > 1e-3 * standard:
                raise Miss(f"the {label} add up to {value:.4f} mW of {standard:.4f}")
    except Miss as miss:
        print(f"POWER BREAKDOWN FAIL: {miss}")
        return 1

    print(f"standard cells  {standard:8.3f} mW of {figures['power_mw']:.3f}")
    for key, title in KINDS:
        print(f"  {title:<34} {kinds[key][1]:8.3f}")
    for flavor, title in FLAVORS:
        print(f"  Leakage, {title:<25} {leakage[flavor][1]:8.3f}")
    for unit in order:
        print(f"  {unit:<34} {unit_power(units[unit]):8.3f}")
    print(f"written {os.path.join(args.out, 'power_breakdown.rst')} and .json")
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
