#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_diff.py : logic difference of a patched netlist against the layout
# -----------------------------------------------------------------------------
"""Usage: metal_diff.py --base NETLIST --patched NETLIST --lib FILE.. --out DIR

Finds the logic of the patched synthesis that the layout lacks. Both netlists
are simulated from the same random values of their ports, registers (by
name) and SRAM outputs. A register input, output port or SRAM input whose
values differ is a changed endpoint. From each changed endpoint the patched
netlist is walked back until a net has the values of a layout net, or of its
complement, and the gates passed on the way, with any register that the
layout lacks, form the patch. DIR receives patch.sv (the patch as a module
whose inputs are layout nets and whose outputs replace the endpoints' nets)
and patch.json (the ports of that module, the endpoints and the figures).
Exit status 1 when the difference can't be formed.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_shift  # noqa: E402

WORDS = 256
CHECK_WORDS = 1024
ROUNDS = 6
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
SCAN_PORTS = re.compile(r"^scan_(in|out|en)(\[\d+\])?$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
MAX_GATES = 2000
CANDIDATES = 8
MAX_MENDS = 20
MAX_ENDPOINTS = 200


class Miss(Exception):
    pass


# =============================================================================
# Cell functions
# =============================================================================

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)\w*_ASAP7_75t_")

def read_liberty(paths):
    """Pins, output functions and register kind of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if name in cells:
                continue
            info = {"inputs": [], "outputs": {}, "state": None}
            state = re.search(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            if state:
                clocked = re.search(r'(clocked_on|enable)\s*:\s*"([^"]*)"', state.group(4))
                following = re.search(r'(next_state|data_in)\s*:\s*"([^"]*)"', state.group(4))
                info["state"] = {"kind": state.group(1), "vars": (state.group(2), state.group(3)),
                                 "clock": clocked.group(2) if clocked else "",
                                 "next": following.group(2) if following else ""}
            pins = list(PIN.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    info["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    info["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = info
    return cells


TOKEN = re.compile(r"[A-Za-z_]\w*|[!*+^&|()01]|\s+")


def python_expression(function, names):
    """A Liberty function as a Python expression over numpy words."""
    parts = []
    position = 0
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise Miss(f"cannot parse function '{function}'")
        token = match.group()
        position = match.end()
        if token.isspace():
            continue
        if token in ("!",):
            parts.append("~")
        elif token in ("*", "&"):
            parts.append("&")
        elif token in ("+", "|"):
            parts.append("|")
        elif token == "^":
            parts.append("^")
        elif token in ("(", ")"):
            parts.append(token)
        elif token == "0":
            parts.append("ZERO")
        elif token == "1":
            parts.append("ONE")
        else:
            parts.append(names(token))
    return " ".join(parts)


def verilog_expression(function, names):
    """The same function in Verilog, over given signal names."""
    return (python_expression(function, names)
            .replace("ZERO", "1'b0").replace("ONE", "1'b1"))


# =============================================================================
# Netlists
# =============================================================================

def output_inverted(info, pin):
    """Whether a register output gives the complement of the data it took in."""
    state = info["state"]
    levels = {name: (ONE if name == "D" else ZERO) for name in info["inputs"]}
    code = compile(python_expression(state["next"], lambda token: f"levels['{token}']"), "next", "eval")
    follows = bool(eval(code, {"ZERO": ZERO, "ONE": ONE, "levels": levels})[0] & 1)
    function = (info["outputs"][pin] or "").strip()
    if function == state["vars"][0]:
        return not follows
    if function in (state["vars"][1], "!" + state["vars"][0]):
        return follows
    raise Miss(f"cannot read the output {pin} function '{function}'")


def stable_random(key):
    """Random values of one source, each word at one of four biases.

    Decoders compare many bits with a constant, so plain random values would
    hardly ever select one address. The bits of one bus or register share
    the bias of a word, so that values that are mostly 0 or mostly 1 reach
    the addresses with few or many bits set.
    """
    seed = int.from_bytes(hashlib.sha256((SALT + key).encode()).digest()[:8], "little")
    draws = numpy.random.default_rng(seed).integers(0, 2 ** 64, size=(5, WORDS), dtype=numpy.uint64)
    group = re.sub(r"\[\d+\].*$", "", key)
    group_seed = int.from_bytes(hashlib.sha256((SALT + group).encode()).digest()[:8], "little")
    bias = numpy.random.default_rng(group_seed).integers(0, 4, size=WORDS)
    choices = numpy.stack([draws[0], draws[0] & draws[1] & draws[2], draws[0] | draws[1] | draws[2],
                           draws[0] & draws[1] & draws[2] & draws[3] & draws[4]])
    return choices[bias, numpy.arange(WORDS)]


COMPILED = {}
SALT = ""
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def sampling(salt, words):
    """Switch the random values to another seed and length."""
    global SALT, WORDS, ZERO, ONE
    SALT, WORDS = salt, words
    ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
    ONE = ~ZERO


class Design:
    """A flat netlist with its drivers, registers and values."""

    def __init__(self, path, cells):
        self.path = path
        self.netlist = scan_shift.Netlist(path)
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.loads = {}
        for name, (master, pins) in list(self.netlist.cells.items()):
            if PHYSICAL.match(master):
                del self.netlist.cells[name]
                continue
            info = cells.get(master)
            if info is None:
                raise Miss(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in info["outputs"]:
                    if net in self.driver:
                        raise Miss(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if info["state"]:
                self.registers[name] = master
        self.values = {}

    def resolve(self, net):
        return self.netlist.net(net)

    def port_bits(self, kind):
        bits = []
        for name, (direction, width) in self.netlist.ports.items():
            if direction != kind:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                bits.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        return bits

    def is_macro(self, name):
        return self.netlist.cells[name][0].startswith("fakeram")

    def value(self, net):
        """Values of a net, evaluated on demand without recursion."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = ONE if CONSTANTS[current] else ZERO
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if current in self.netlist.ports:
                    self.values[current] = ZERO if SCAN_PORTS.match(current) else stable_random("port " + current)
                else:
                    self.values[current] = self.port_value(current)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.cells[name]
            info = self.cells[master]
            if master.startswith("fakeram") or info["outputs"].get(pin) is None:
                self.values[current] = stable_random(f"macro {name}/{pin}")
                stack.pop()
                continue
            if info["state"]:
                state = stable_random("register " + name)
                self.values[current] = ~state if output_inverted(info, pin) else state
                stack.pop()
                continue
            missing = [self.resolve(pins[input_pin]) for input_pin in info["inputs"]
                       if input_pin in pins and pins[input_pin] is not None
                       and self.resolve(pins[input_pin]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.values[current] = self.evaluate(name, pin)
        return self.values[net]

    def port_value(self, net):
        if re.match(r"^[\w$.]+\[\d+\]$", net) and net.split("[")[0] in self.netlist.ports:
            return ZERO if SCAN_PORTS.match(net) else stable_random("port " + net)
        return ZERO

    def evaluate(self, name, pin):
        master, pins = self.netlist.cells[name]
        info = self.cells[master]
        function = info["outputs"][pin]
        if function is None:
            raise Miss(f"{self.path}: output {pin} of {master} has no function")
        inputs = {}
        for input_pin in info["inputs"]:
            net = pins.get(input_pin)
            inputs[input_pin] = ZERO if net is None else self.values[self.resolve(net)]
        code = COMPILED.get(function)
        if code is None:
            code = compile(python_expression(function, lambda token: f"inputs['{token}']"), function, "eval")
            COMPILED[function] = code
        return eval(code, {"ZERO": ZERO, "ONE": ONE, "inputs": inputs})

    def next_state(self, name):
        """What a register holds after the clock: its data input where its
        clock gate, if any, is open, and its own value where it is shut."""
        master, pins = self.netlist.cells[name]
        data = self.value(pins["D"])
        clock = self.resolve(pins["CLK"]) if pins.get("CLK") else None
        while clock in self.driver:
            source, _ = self.driver[clock]
            source_master, source_pins = self.netlist.cells[source]
            if source_master.startswith("ICG"):
                enable = self.value(source_pins["ENA"])
                if source_pins.get("SE"):
                    enable = enable | self.value(source_pins["SE"])
                return (enable & data) | (~enable & stable_random("register " + name))
            if not CLOCK_BUFFER.match(source_master) or not source_pins.get("A"):
                break
            clock = self.resolve(source_pins["A"])
        return data

    def endpoints(self):
        """Register data inputs, output ports and SRAM inputs, by name."""
        points = {}
        for name, master in self.registers.items():
            pins = self.netlist.cells[name][1]
            if pins.get("D"):
                points[("register", name)] = self.resolve(pins["D"])
        for port in self.port_bits("output"):
            if not SCAN_PORTS.match(port):
                points[("port", port)] = self.resolve(port)
        for name, (master, pins) in self.netlist.cells.items():
            if master.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin in self.cells[master]["inputs"] and net is not None:
                        points[("macro", name, pin)] = self.resolve(net)
        return points


def signature(values):
    return values.tobytes()


def rewire_point(design, key):
    """The pin where a patch output replaces an endpoint's net, and that net.

    Buffers that drive only the endpoint (hold and repair buffers, a port's
    buffer) stay in the path, so the patch drives the first of them.
    """
    if key[0] == "register":
        pin = (key[1], "D")
    elif key[0] == "port":
        pin = (None, key[1])
    else:
        pin = (key[1], key[2])
    chain = []
    while True:
        if pin[0] is None:
            net = design.resolve(pin[1])
        else:
            net = design.resolve(design.netlist.cells[pin[0]][1][pin[1]])
        source = design.driver.get(net)
        loads = design.loads.get(net, [])
        single = len(loads) == (0 if pin[0] is None else 1) and (pin[0] is None or loads == [pin])
        if pin[0] is not None and net in design.netlist.ports:
            single = False
        if source is None or not single or not BUFFER.match(design.netlist.cells[source[0]][0]):
            return pin, net, chain
        chain.append(net)
        pin = (source[0], "A")


# =============================================================================
# Difference
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        base = Design(arguments.base, cells)
        patched = Design(arguments.patched, cells)
        result = difference(base, patched)
    except (Miss, scan_shift.Miss) as error:
        print(f"METAL DIFF FAIL: {error}")
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "patch.sv"), "w") as handle:
        handle.write(result.pop("module"))
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(result, handle, indent=2, sort_keys=True)
    print(f"changed endpoints {len(result['endpoints'])}, {result['rectified']} of them from their old net, "
          f"patch gates {result['gates']}, "
          f"new registers {len(result['registers'])}, layout nets read {len(result['inputs'])}")
    print("METAL DIFF PASS")


def difference(base, patched):
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for key, net in sorted(patched_points.items()):
        if key not in base_points:
            if key[0] == "register":
                continue
            raise Miss(f"endpoint {key} of the patched netlist is not in the layout")
        # A register compares by what it holds after the clock, so that a
        # clock gate that one synthesis takes for a hold multiplexer of the
        # other makes no difference.
        if key[0] == "register" and key[1] in base.registers and key[1] in patched.registers:
            if signature(patched.next_state(key[1])) != signature(base.next_state(key[1])):
                changed.append(key)
        elif signature(patched.value(net)) != signature(base.value(base_points[key])):
            changed.append(key)
    # An endpoint that a new register reaches has changed, whatever the values.
    new_registers = [name for name in patched.registers if name not in base.registers
                     and not patched.is_macro(name)]
    reached = set()
    queue = []
    for name in new_registers:
        master, pins = patched.netlist.cells[name]
        for pin in patched.cells[master]["outputs"]:
            if pins.get(pin):
                queue.append(patched.resolve(pins[pin]))
    seen = set(queue)
    while queue:
        net = queue.pop()
        reached.add(net)
        for cell, pin in patched.loads.get(net, []):
            master, pins = patched.netlist.cells[cell]
            if patched.cells[master]["state"] or master.startswith("fakeram"):
                continue
            for output in patched.cells[master]["outputs"]:
                if pins.get(output) and patched.resolve(pins[output]) not in seen:
                    seen.add(patched.resolve(pins[output]))
                    queue.append(patched.resolve(pins[output]))
    for key, net in sorted(patched_points.items()):
        if key in base_points and net in reached and key not in changed:
            changed.append(key)
    if not changed:
        raise Miss("the patched netlist has the layout's function at every endpoint")
    if len(changed) > MAX_ENDPOINTS:
        raise Miss(f"{len(changed)} endpoints differ, more than a metal fix can take; first {changed[0]}")

    # Layout nets by their values; nets that the spares drive are left out.
    known = {}
    for net in list(base.driver) + base.port_bits("input"):
        name = base.driver.get(net, ("", ""))[0]
        if name.startswith("spare_"):
            continue
        values = base.value(net)
        if not values.any() or not (~values).any():
            continue
        key = signature(values)
        if key not in known or len(net) < len(known[key]):
            known[key] = net
    print(f"layout nets by value {len(known)}")

    # Nets between a rewire point and its endpoint would close a loop.
    rewires = {}
    for key in changed:
        pin, net, chain = rewire_point(base, key)
        rewires[key] = {"pin": pin, "net": net}
        for chain_net in chain:
            known.pop(signature(base.value(chain_net)), None)
            known.pop(signature(~base.value(chain_net)), None)
        known[signature(base.value(net))] = net
    names = sorted(known.values())
    matrix = numpy.stack([base.value(net) for net in names])

    def covering(low, high):
        """Up to three layout nets or complements whose AND lies between low and high."""
        terms = []
        current = ONE
        for _ in range(3):
            best = None
            for complement in (False, True):
                values = ~matrix if complement else matrix
                above = numpy.flatnonzero(numpy.all((low & ~values) == 0, axis=1))
                if not len(above):
                    continue
                scores = numpy.bitwise_count(current & values[above] & ~high).sum(axis=1)
                index = int(numpy.argmin(scores))
                if best is None or scores[index] < best[0]:
                    best = (int(scores[index]), names[above[index]], complement)
            if best is None:
                return None
            terms.append(best[1:])
            current = current & (~base.value(best[1]) if best[2] else base.value(best[1]))
            if best[0] == 0:
                return terms
        return None

    check_cache = ({}, {})

    def check_value(design, net):
        """Values of a net on the second, larger set of random values."""
        saved = (design.values, SALT, WORDS)
        design.values = check_cache[0 if design is base else 1]
        sampling("check ", CHECK_WORDS)
        try:
            return design.value(net)
        finally:
            sampling(saved[1], saved[2])
            design.values = saved[0]

    def holds(expression, patched_net):
        """Whether an expression over layout signals gives a patched net's values."""
        names_used = set(re.findall(r"layout_\d+", expression))
        env = {signal: check_value(base, net) for net, signal in inputs.items() if signal in names_used}
        text = expression.replace("1'b0", "CHECK_ZERO").replace("1'b1", "CHECK_ONE")
        zero = numpy.zeros(CHECK_WORDS, dtype=numpy.uint64)
        env.update({"CHECK_ZERO": zero, "CHECK_ONE": ~zero})
        return signature(eval(text, {}, env)) == signature(check_value(patched, patched_net))

    no_match = set()
    no_rectify = set()
    for attempt in range(ROUNDS):
        inputs = {}
        gates = []
        registers = {}
        wires = {}
        visited = set()
        matches = {}
        mends = {}
        mend_tries = []

        def port_of(net):
            # A net that new state reaches has no counterpart in the layout, even
            # where the random values happen to agree with one.
            if net in reached:
                return None
            values = patched.value(net)
            if net in CONSTANTS:
                return "1'b1" if CONSTANTS[net] else "1'b0"
            if not values.any() and not check_value(patched, net).any():
                matches[net] = "(1'b0)"
                return "1'b0"
            if not (~values).any() and not (~check_value(patched, net)).any():
                matches[net] = "(1'b1)"
                return "1'b1"
            match = known.get(signature(values))
            if match is not None and signature(check_value(base, match)) == signature(check_value(patched, net)):
                inputs.setdefault(match, f"layout_{len(inputs)}")
                matches[net] = "(" + inputs[match] + ")"
                return inputs[match]
            match = known.get(signature(~values))
            if match is not None and signature(~check_value(base, match)) == signature(check_value(patched, net)):
                inputs.setdefault(match, f"layout_{len(inputs)}")
                matches[net] = "(~" + inputs[match] + ")"
                return "~" + inputs[match]
            return None

        def build(net):
            """Signal name of a patched net inside the patch module."""
            direct = port_of(net)
            if direct is not None:
                return direct
            if net in wires:
                return wires[net]
            source = patched.driver.get(net)
            # The search for a mend is slow, so a large patch is built as written.
            if source is not None and net not in reached and net not in no_match \
                    and len(mend_tries) < MAX_MENDS \
                    and not patched.cells[patched.netlist.cells[source[0]][0]]["state"]:
                mend_tries.append(net)
                expression = mended(patched.value(net), net)
                if expression is not None:
                    wires[net] = f"patch_{len(wires)}"
                    gates.append((wires[net], expression))
                    mends[net] = wires[net]
                    return wires[net]
            wires[net] = f"patch_{len(wires)}"
            if source is None:
                raise Miss(f"patched net {net} has no driver and no layout match")
            name, pin = source
            master, pins = patched.netlist.cells[name]
            info = patched.cells[master]
            if info["state"]:
                if name in base.registers:
                    raise Miss(f"register {name} is in both netlists but its output has no layout match")
                registers[name] = {"master": master, "output": wires[net], "pin": pin}
                pending.append(("register", name))
                return wires[net]
            if master.startswith("fakeram"):
                raise Miss(f"SRAM output {name}/{pin} has no layout match")
            names = {}
            for input_pin in info["inputs"]:
                input_net = pins.get(input_pin)
                names[input_pin] = "1'b0" if input_net is None else build(patched.resolve(input_net))
            gates.append((wires[net], verilog_expression(info["outputs"][pin], lambda token: names[token])))
            if len(gates) > MAX_GATES:
                raise Miss(f"the patch passes {MAX_GATES} gates, more than a metal fix can take")
            return wires[net]

        def signal_of(net, complement=False):
            inputs.setdefault(net, f"layout_{len(inputs)}")
            return ("~" if complement else "") + inputs[net]

        def rectify(old_net, new):
            """A patched net as a layout net and one or two layout nets that mend it."""
            old = base.value(old_net)
            cleared = old & ~new
            set_bits = new & ~old
            if not cleared.any() and not set_bits.any():
                return None
            exact = known.get(signature(old ^ new))
            if exact is not None:
                return f"({signal_of(old_net)} ^ {signal_of(exact)})"
            clear_term = set_term = None
            if cleared.any():
                found = covering(cleared, ~new)
                if found is None:
                    return None
                clear_term = "~(" + " & ".join(signal_of(*term) for term in found) + ")"
            if set_bits.any():
                found = covering(set_bits, new)
                if found is None:
                    return None
                set_term = "(" + " & ".join(signal_of(*term) for term in found) + ")"
            expression = signal_of(old_net)
            if clear_term:
                expression = f"({expression} & {clear_term})"
            if set_term:
                expression = f"({expression} | {set_term})"
            return expression

        def mended(new, target):
            """The patched net from the closest layout nets that one or two nets mend."""
            distances = numpy.bitwise_count(matrix ^ new).sum(axis=1)
            for index in numpy.argsort(distances, kind="stable")[:CANDIDATES]:
                if distances[index] * 8 > WORDS * 64:
                    break
                mark = len(inputs)
                expression = rectify(names[index], new)
                if expression is not None and holds(expression, target):
                    return expression
                for net in [net for net, signal in inputs.items() if int(signal.split("_")[1]) >= mark]:
                    del inputs[net]
            return None

        pending = list(changed)
        outputs = {}
        rectified = 0
        for key in changed:
            if patched_points[key] in reached or key in no_rectify:
                continue
            expression = rectify(rewires[key]["net"], patched.value(patched_points[key]))
            if expression is not None and holds(expression, patched_points[key]):
                outputs[key] = expression
                mends[key] = expression
                visited.add(key)
                rectified += 1
        while pending:
            key = pending.pop(0)
            if key in visited:
                continue
            visited.add(key)
            net = patched_points[key] if key in patched_points else None
            if key[0] == "register" and key[1] in registers:
                pins = patched.netlist.cells[key[1]][1]
                net = patched.resolve(pins["D"])
            outputs[key] = build(net)


        failed = validate(base, patched, inputs, gates, registers, wires, outputs, patched_points, matches, mends)
        if not failed:
            break
        print(f"round {attempt + 1}: {len(failed)} matched or mended nets fail on new values, built again")
        for net in failed:
            if isinstance(net, tuple):
                no_rectify.add(net)
            else:
                no_match.add(net)
    else:
        raise Miss(f"the patch still differs on new values after {ROUNDS} rounds")

    # Clocks of the new registers, by port
    for name, entry in registers.items():
        pins = patched.netlist.cells[name][1]
        clock = patched.resolve(pins["CLK"])
        for depth in range(32):
            if clock in patched.netlist.ports or clock not in patched.driver:
                break
            source, _ = patched.driver[clock]
            source_pins = patched.netlist.cells[source][1]
            clock = patched.resolve(source_pins.get("A") or source_pins.get("CLK"))
        if clock not in ("clk_core", "clk_cfg"):
            raise Miss(f"new register {name} is clocked by {clock}, not by a clock port")
        entry["clock"] = clock
        info = patched.cells[entry["master"]]
        entry["inverted"] = output_inverted(info, entry["pin"])

    return {"module": module_text(inputs, outputs, gates, registers, wires),
            "endpoints": [{"key": list(key), "signal": f"endpoint_{index}",
                           "rewire": list(rewires[key]["pin"]), "old_net": rewires[key]["net"]}
                          for index, key in enumerate(sorted(outputs)) if key[0] != "register"
                          or key[1] not in registers],
            "rectified": rectified,
            "registers": {name: {key: value for key, value in entry.items()} for name, entry in registers.items()},
            "inputs": {signal: net for net, signal in inputs.items()},
            "gates": len(gates)}


def validate(base, patched, inputs, gates, registers, wires, outputs, patched_points, matches, mends):
    """Matched and mended nets whose patch values differ on fresh random values."""
    saved = (base.values, patched.values, SALT, WORDS)
    base.values, patched.values = {}, {}
    sampling("check ", CHECK_WORDS)
    try:
        signals = {signal: base.value(net) for net, signal in inputs.items()}
        for net, signal in wires.items():
            if any(entry["output"] == signal for entry in registers.values()):
                signals[signal] = patched.value(net)

        def evaluate(expression):
            text = expression.replace("1'b0", "ZERO").replace("1'b1", "ONE")
            return eval(text, {"ZERO": ZERO, "ONE": ONE}, signals)

        for signal, expression in gates:
            signals[signal] = evaluate(expression)
        failed = set()
        for net, text in matches.items():
            if signature(evaluate(text)) != signature(patched.value(net)):
                failed.add(net)
        for key, item in mends.items():
            if isinstance(key, tuple):
                if signature(evaluate(item)) != signature(patched.value(patched_points[key])):
                    failed.add(key)
            elif signature(signals[item]) != signature(patched.value(key)):
                failed.add(key)
        if not failed:
            for key, expression in outputs.items():
                net = patched_points.get(key)
                if key[0] == "register" and key[1] in registers:
                    net = patched.resolve(patched.netlist.cells[key[1]][1]["D"])
                if signature(evaluate(expression)) != signature(patched.value(net)):
                    raise Miss(f"the patch of {key} differs on new values, with every match holding")
        return failed
    finally:
        sampling(saved[2], saved[3])
        base.values, patched.values = saved[0], saved[1]


def module_text(inputs, outputs, gates, registers, wires):
    """The patch as a module for synthesis onto the spare cells."""
    endpoint_names = {key: f"endpoint_{index}" for index, key in enumerate(sorted(outputs))}
    clocks = sorted({entry["clock"] for entry in registers.values()})
    ports = clocks + sorted(inputs.values(), key=lambda text: int(text.split("_")[1]))
    outs = [endpoint_names[key] for key in sorted(outputs)
            if not (key[0] == "register" and key[1] in registers)]
    lines = ["module gse_patch ("]
    lines.append(",\n".join([f"  input  {name}" for name in ports] + [f"  output {name}" for name in outs]))
    lines.append(");")
    lines.append("")
    for signal in sorted(set(wires.values()), key=lambda text: int(text.split("_")[1])):
        kind = "reg " if any(entry["output"] == signal for entry in registers.values()) else "wire"
        lines.append(f"  {kind} {signal};")
    lines.append("")
    for signal, expression in gates:
        lines.append(f"  assign {signal} = {expression};")
    lines.append("")
    for name, entry in sorted(registers.items()):
        data = outputs[("register", name)]
        value = f"~({data})" if entry["inverted"] else data
        lines.append(f"  // {name}")
        lines.append(f"  always @(posedge {entry['clock']}) {entry['output']} <= {value};")
    lines.append("")
    for key in sorted(outputs):
        if key[0] == "register" and key[1] in registers:
            continue
        lines.append(f"  assign {endpoint_names[key]} = {outputs[key]};")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
