#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# -----------------------------------------------------------------------------
"""Usage: scan_shift.py --netlist NETLIST --report CHAINS [--out DIR]

Exit status 1 on any miss, and on any input or run that fails.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
PROJECT_MODELS = os.path.join(ROOT, "tb", "models")
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
SIMULATOR = os.path.join(ROOT, "tools", "check_sim.sh")

CHAINS = 24
LENGTH_SPREAD = 1.05
CHECKED_BITS = 64
SIMULATION_SECONDS = 600
SYNCHRONIZER_FIRST_STAGES = ("u_core_reset_sync.stage1", "u_cfg_reset_sync.stage1")

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-FxXzZ]+)$", re.S)


class Miss(Exception):
    pass


def plain(name):
    """Instance or net name without escapes or spaces."""
    return name.replace("\\", "").replace(" ", "")


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.read(path)

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Miss(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module "):
                modules += 1
                continue
            self.parse(statement, path)
        if modules != 1:
            raise Miss(f"{path}: {modules} modules, expected one flat module")

    def parse(self, statement, path):
        match = DECLARATION.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in (part.strip() for part in names.split(",")):
                if not re.fullmatch(IDENTIFIER, name):
                    raise Miss(f"{path}: cannot parse declaration '{statement[:80]}'")
                if kind != "wire":
                    self.ports[plain(name)] = (kind, None if msb is None else (int(msb), int(lsb)))
            return
        match = ASSIGN.match(statement)
        if match:
            self.alias[plain(match.group(1))] = plain(match.group(2))
            return
        match = INSTANCE.match(statement)
        if not match:
            raise Miss(f"{path}: cannot parse '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        position = 0
        for pin in PIN.finditer(body):
            if pin.start() != position:
                break
            pins[pin.group(1)] = plain(pin.group(2)) if pin.group(2) else None
            position = pin.end()
        if body[position:].strip():
            raise Miss(f"{path}: cannot parse the pins of {plain(name)}")
        self.cells[plain(name)] = (master, pins)

    def net(self, name):
        """A port bit resolved through assign statements."""
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# =============================================================================
# Chain trace
# =============================================================================

def trace_chains(netlist):
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        if FALLING_SCAN_FLOP.match(master):
            raise Miss(f"falling-edge scan flop {name} ({master}) is not handled by the shift bench")
        if SCAN_FLOP.match(master):
            if pins.get("SI"):
                loads.setdefault(pins["SI"], []).append(("flop", name))
        elif BUFFER.match(master) or INVERTER.match(master):
            if pins.get("A") and pins.get("Y"):
                inverting = 1 if INVERTER.match(master) else 0
                loads.setdefault(pins["A"], []).append(("pass", (pins["Y"], inverting)))

    outputs = {}
    for chain in range(CHAINS):
        outputs.setdefault(netlist.net(f"scan_out[{chain}]"), []).append(chain)

    def next_stage(net):
        """Ends reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            for chain in outputs.get(current, []):
                found.append((("out", chain), parity))
            for kind, target in loads.get(current, []):
                if kind == "flop":
                    found.append((("flop", target), parity))
                elif target[0] not in seen:
                    seen.add(target[0])
                    queue.append((target[0], parity ^ target[1]))
        return found

    chains = []
    used = set()
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port.split("[")[0] not in netlist.ports:
                raise Miss(f"the netlist has no port {port.split('[')[0]}")
        members = []
        parity = 0
        net = netlist.net(f"scan_in[{chain}]")
        while True:
            ends = next_stage(net)
            if len(ends) != 1:
                names = ", ".join(f"{kind} {target}" for (kind, target), _ in ends) or "nothing"
                raise Miss(f"chain {chain}: after {len(members)} flops the scan path reaches {names}")
            (kind, target), step_parity = ends[0]
            parity ^= step_parity
            if kind == "out":
                if target != chain:
                    raise Miss(f"chain {chain} ends on scan_out[{target}]")
                break
            if target in used:
                raise Miss(f"chain {chain}: flop {target} is reached twice")
            used.add(target)
            members.append(target)
            parity ^= 1
            net = netlist.cells[target][1].get("QN")
            if not net:
                raise Miss(f"chain {chain}: flop {target} has no QN net")
        chains.append({"members": members, "inverting": parity})
    # Spare flops stand off the chains until a metal fix takes one.
    scan_flops = sum(1 for name, (master, _) in netlist.cells.items()
                     if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    return chains, scan_flops


# =============================================================================
# Chain report
# =============================================================================

def read_report(path):
    line_format = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)$")
    entries = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = line_format.match(line.strip())
        if not match:
            raise Miss(f"{path}:{number}: cannot parse '{line}'")
        chain = int(match.group(1))
        if chain in entries:
            raise Miss(f"{path}:{number}: chain {chain} listed twice")
        entries[chain] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    return entries


# =============================================================================
# Structure checks
# =============================================================================

def check_structure(chains, scan_flops, report):
    misses = []
    for chain, entry in enumerate(chains):
        members = entry["members"]
        listed = report.get(chain)
        if listed is None:
            misses.append(f"chain {chain} is missing from the chain report")
        elif not members:
            misses.append(f"chain {chain} holds no flop")
        elif listed != (len(members), members[0], members[-1]):
            misses.append(f"chain {chain}: report says length {listed[0]} from {listed[1]} to {listed[2]}, "
                          f"netlist has length {len(members)} from {members[0]} to {members[-1]}")
        if members and members[-1].startswith(SYNCHRONIZER_FIRST_STAGES):
            misses.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
    for chain in sorted(set(report) - set(range(CHAINS))):
        misses.append(f"chain report lists chain {chain}, which the netlist does not have")

    lengths = [len(entry["members"]) for entry in chains]
    if min(lengths) == 0 or max(lengths) > LENGTH_SPREAD * min(lengths):
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    if sum(lengths) != scan_flops:
        misses.append(f"chains hold {sum(lengths)} of the {scan_flops} scan flops")
    return misses


# =============================================================================
# Simulation
# =============================================================================

def model_ports(path):
    """Port lists and declarations of the kit's modules, by module name."""
    modules = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", match.group(3), re.M)
        modules[match.group(1)] = (match.group(2) or "", declarations)
    return modules


def write_models(netlist, out_dir):
    """Kit models for the netlist's cells, with wrappers for the other flavors."""
    kit_files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    kit_files.append(os.path.join(CELL_MODELS, "empty.v"))
    if not kit_files:
        raise Miss(f"no cell models in {CELL_MODELS}")
    project_files = sorted(glob.glob(os.path.join(PROJECT_MODELS, "*.v")))
    project_modules = {os.path.splitext(os.path.basename(path))[0] for path in project_files}
    kit_modules = {}
    for path in kit_files:
        kit_modules.update(model_ports(path))

    wrappers = []
    for master in sorted({master for master, _ in netlist.cells.values()}):
        if master in kit_modules or master in project_modules:
            continue
        match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", master)
        base = match.group(1) + "R" if match else None
        if base not in kit_modules and base not in project_modules:
            raise Miss(f"no simulation model for cell {master}")
        if base in project_modules:
            raise Miss(f"no project model for flavor {master} of {base}")
        ports, declarations = kit_modules[base]
        names = [name.strip() for name in ports.split(",") if name.strip()]
        connections = ", ".join(f".{name}({name})" for name in names)
        header = f"module {master} ({ports});" if names else f"module {master};"
        wrappers.append(header + "\n  " + "\n  ".join(declarations)
                        + f"\n  {base} base_cell ({connections});\nendmodule\n")
    wrapper_file = os.path.join(out_dir, "flavor_wrappers.v")
    with open(wrapper_file, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(wrappers))

    # The kit's own clock gate model is left out for the project's.
    kit_copy = []
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        for module in project_modules:
            text = re.sub(r"^module\s+" + module + r"\s*\(.*?^endmodule", "", text, flags=re.S | re.M)
        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        kit_copy.append(copy)
    return kit_copy + [wrapper_file] + project_files


def simulate(netlist_path, netlist, chains, out_dir):
    chain_file = os.path.join(out_dir, "chains.txt")
    with open(chain_file, "w") as handle:
        for chain, entry in enumerate(chains):
            handle.write(f"{chain} {len(entry['members'])} {entry['inverting']}\n")
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(write_models(netlist, out_dir) + [os.path.abspath(netlist_path), BENCH]) + "\n")

    log_path = os.path.join(out_dir, "shift.log")
    command = [SIMULATOR, "netlist", file_list, "scan_shift_tb", "1", "x",
               f"+chains={chain_file}", f"+checked={CHECKED_BITS}"]
    print("running " + " ".join(command))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        return [f"shift simulation timed out after {SIMULATION_SECONDS} s, see {log_path}"]
    except OSError as error:
        return [f"cannot run the simulator: {error}"]
    with open(log_path) as log:
        lines = log.read().splitlines()

    misses = []
    if result.returncode != 0:
        misses.append(f"simulator exit status {result.returncode}, see {log_path}")
    line_format = re.compile(r"^SCAN chain (\d+) length (\d+) inverting (\d) checked (\d+) "
                             r"mismatches (\d+) early (\d+)$")
    seen = {}
    for line in lines:
        match = line_format.match(line.strip())
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    missing = [chain for chain in range(len(chains)) if chain not in seen]
    if missing:
        misses.append(f"no result for {len(missing)} chains (first {missing[0]}) in {log_path}")
    for chain, entry in enumerate(chains):
        if chain not in seen:
            continue
        length, inverting, checked, mismatches, early = seen[chain]
        if (length, inverting) != (len(entry["members"]), entry["inverting"]):
            misses.append(f"chain {chain}: the bench ran length {length} inverting {inverting}")
        if checked < CHECKED_BITS:
            misses.append(f"chain {chain}: only {checked} bits checked")
        if mismatches:
            misses.append(f"chain {chain}: {mismatches} of {checked} bits wrong at scan_out after {length} cycles")
        if early:
            misses.append(f"chain {chain}: scan_out known {early} cycles before the chain length")
    if not any(line.strip() == "SCAN PASS" for line in lines) and not misses:
        misses.append(f"no SCAN PASS in {log_path}")
    return misses


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
    args = parser.parse_args()

    misses = []
    try:
        os.makedirs(args.out, exist_ok=True)
        netlist = Netlist(args.netlist)
        chains, scan_flops = trace_chains(netlist)
        report = read_report(args.report)
        misses += check_structure(chains, scan_flops, report)
        lengths = [len(entry["members"]) for entry in chains]
        inverting = sum(entry["inverting"] for entry in chains)
        print(f"chains {CHAINS}, scan flops {scan_flops}, lengths {min(lengths)} to {max(lengths)}, "
              f"{inverting} chains inverting")
        misses += simulate(args.netlist, netlist, chains, args.out)
    except Miss as miss:
        misses.append(str(miss))
    except OSError as error:
        misses.append(f"cannot run: {error}")

    for miss in misses:
        print(f"MISS {miss}")
    print("SCAN SHIFT FAIL" if misses else "SCAN SHIFT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
