#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py : kit update views for the ECO
# -----------------------------------------------------------------------------
"""Usage: kit_update.py --platform PLATFORM_DIR --out DIR

Writes the kit update into DIR: the Liberty views without the banned cells,
the layer RC and extraction rules with the new wire capacitance, and
banned_cells.txt. The kit itself is only read.
"""

import argparse
import bisect
import decimal
import gzip
import itertools
import os
import re
import sys

GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
VTS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
SMALL_VT = "SLVT"
STACK_LIMIT = 3
CAP_SCALE = decimal.Decimal("1.1")
SCALED_LEVELS = range(1, 8)


# =============================================================================
# Liberty reading
# =============================================================================

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


class Groups:
    """Brace positions of one Liberty file, for finding group ends."""

    def __init__(self, text):
        self.text = text
        self.opens = []
        self.closes = []
        for match in re.finditer(r"[{}]", text):
            (self.opens if match.group() == "{" else self.closes).append(match.start())

    def end(self, open_at):
        depth = 0
        index_open = bisect.bisect_left(self.opens, open_at)
        index_close = bisect.bisect_left(self.closes, open_at)
        while True:
            next_open = self.opens[index_open] if index_open < len(self.opens) else None
            next_close = self.closes[index_close] if index_close < len(self.closes) else None
            if next_close is None:
                raise ValueError(f"group at offset {open_at} never closes")
            if next_open is not None and next_open < next_close:
                depth += 1
                index_open += 1
            else:
                depth -= 1
                index_close += 1
                if depth == 0:
                    return next_close


CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", re.M)
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"\s*;")


def cells_of(text):
    """Yields (name, start, end, area, pins) for every cell group."""
    groups = Groups(text)
    for match in CELL.finditer(text):
        start = match.start()
        end = groups.end(match.end() - 1)
        body = text[match.end():end]
        area = AREA.search(body)
        pins = {}
        for pin in PIN.finditer(body):
            pin_end = groups.end(match.end() + pin.end() - 1) - match.end()
            pin_body = body[pin.end():pin_end]
            direction = DIRECTION.search(pin_body)
            function = FUNCTION.search(pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        yield match.group(1), start, end + 1, float(area.group(1)) if area else None, pins


# =============================================================================
# Liberty functions
# =============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Returns an evaluator and the variables of a Liberty function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek() is not None:
        raise ValueError(f"trailing tokens in function '{text}'")
    names = sorted({token for token in tokens if token and re.match(r"[A-Za-z_]", token)})
    return tree, names


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, names):
    table = {}
    for bits in itertools.product((0, 1), repeat=len(names)):
        table[bits] = evaluate(tree, dict(zip(names, bits)))
    return table


def monotone(table, count, rising):
    """True when every input moves the output one way only, and every input
    matters."""
    for position in range(count):
        matters = False
        for bits, value in table.items():
            if bits[position]:
                continue
            high = table[bits[:position] + (1,) + bits[position + 1:]]
            if (high < value) if rising else (high > value):
                return False
            matters |= high != value
        if not matters:
            return False
    return True


def minimal_terms(table, count):
    """Prime implicants of a rising function, as sets of input positions."""
    terms = []
    for bits, value in table.items():
        if not value:
            continue
        ones = [position for position in range(count) if bits[position]]
        below = (bits[:position] + (0,) + bits[position + 1:] for position in ones)
        if not any(table[lower] for lower in below):
            terms.append(frozenset(ones))
    return terms


def components(nodes, linked):
    remaining = set(nodes)
    found = []
    while remaining:
        seed = remaining.pop()
        part = {seed}
        frontier = [seed]
        while frontier:
            node = frontier.pop()
            for other in list(remaining):
                if linked(node, other):
                    remaining.discard(other)
                    part.add(other)
                    frontier.append(other)
        found.append(frozenset(part))
    return found


def read_once(terms):
    """Factors a rising sum of products into an AND-OR tree in which every
    input appears once, or returns None."""
    inputs = frozenset().union(*terms)
    if len(inputs) == 1:
        return ("var", next(iter(inputs)))
    together = {(a, b) for term in terms for a in term for b in term}

    parts = components(inputs, lambda a, b: (a, b) in together)
    if len(parts) > 1:
        children = [read_once([term for term in terms if term <= part]) for part in parts]
        return None if None in children else ("or", children)

    parts = components(inputs, lambda a, b: (a, b) not in together)
    if len(parts) > 1:
        factors = []
        for part in parts:
            projected = {term & part for term in terms}
            factors.append([term for term in projected if not any(other < term for other in projected)])
        expanded = {frozenset().union(*choice) for choice in itertools.product(*factors)}
        if expanded != set(terms):
            return None
        children = [read_once(factor) for factor in factors]
        return None if None in children else ("and", children)
    return None


def stack_depths(tree):
    """Series depth of the pull-down and pull-up networks of the inverting
    gate whose un-inverted expression is the tree."""
    if tree[0] == "var":
        return 1, 1
    depths = [stack_depths(child) for child in tree[1]]
    down = [depth[0] for depth in depths]
    up = [depth[1] for depth in depths]
    if tree[0] == "and":
        return sum(down), max(up)
    return max(down), sum(up)


def operators(tree):
    if tree[0] == "var":
        return set()
    return {tree[0]}.union(*(operators(child) for child in tree[1]))


def classify(pins):
    """Returns (kind, pull-down depth, pull-up depth) of a one-output cell.
    Kinds: AOI (inverting AND-OR or OR-AND gate), AO (non-inverting one),
    INV, BUF, or None for any other cell."""
    outputs = [(name, function) for name, (direction, function) in pins.items()
               if direction == "output"]
    inputs = {name for name, (direction, _) in pins.items() if direction == "input"}
    if len(outputs) != 1 or outputs[0][1] is None:
        return None, 0, 0
    tree, names = parse_function(outputs[0][1])
    if not names or not set(names) <= inputs:
        return None, 0, 0
    table = truth_table(tree, names)
    count = len(names)

    if count == 1:
        kind = "BUF" if table[(1,)] == 1 and table[(0,)] == 0 else "INV"
        return kind, 1, 1

    for inverting in (True, False):
        if not monotone(table, count, rising=not inverting):
            continue
        rising = {bits: 1 - value if inverting else value for bits, value in table.items()}
        factored = read_once(minimal_terms(rising, count))
        if factored is None or operators(factored) != {"and", "or"}:
            return None, 0, 0
        down, up = stack_depths(factored)
        return ("AOI" if inverting else "AO"), down, up
    return None, 0, 0


# =============================================================================
# Ban rule
# =============================================================================

def library_files(platform):
    files = {}
    for group, vt, corner in itertools.product(GROUPS, VTS, CORNERS):
        path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{GROUPS[group]}")
        if not os.path.isfile(path):
            sys.exit(f"missing Liberty file {path}")
        files[(group, vt, corner)] = path
    return files


def banned_in(cells, vt):
    """Banned masters of one Liberty file, with the reason for each."""
    banned = {}
    kept_stacks = {}
    smallest = {}
    for name, _, _, area, pins in cells:
        kind, down, up = classify(pins)
        if kind == "AOI" and max(down, up) >= STACK_LIMIT:
            banned[name] = f"AOI/OAI, series stack {down} down and {up} up"
        elif kind == "AO" and max(down, up) >= STACK_LIMIT:
            kept_stacks[name] = f"AO/OA, series stack {down} down and {up} up, kept"
        elif kind in ("INV", "BUF") and vt == SMALL_VT:
            if area is None:
                raise ValueError(f"{name} has no area")
            smallest.setdefault(kind, []).append((area, name))
    for kind, sized in smallest.items():
        least = min(area for area, _ in sized)
        for area, name in sized:
            if area == least:
                banned[name] = f"least-area SLVT {kind}, {area:g} um2"
    return banned, kept_stacks


def strip_cells(text, cells, banned):
    pieces = []
    position = 0
    for name, start, end, _, _ in cells:
        if name in banned:
            line_start = text.rfind("\n", 0, start) + 1
            pieces.append(text[position:line_start])
            position = end
    pieces.append(text[position:])
    return "".join(pieces)


# =============================================================================
# Wire capacitance
# =============================================================================

def scaled(number):
    return format(decimal.Decimal(number) * CAP_SCALE, "g")


def scale_layer_rc(source):
    """Scales -capacitance of set_layer_rc on M1 to M7 and of set_wire_rc,
    whose averages stand for the signal and clock layers, all below M8.
    Resistance and via lines stay as the kit has them."""
    lines = []
    for line in source.splitlines():
        layer = re.search(r"-layer\s+M(\d+)\b", line)
        wire = line.lstrip().startswith("set_wire_rc")
        if (layer and int(layer.group(1)) in SCALED_LEVELS) or wire:
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: m.group(1) + scaled(m.group(2)), line)
        lines.append(line)
    return "\n".join(lines) + "\n"


def scale_rules(source):
    """Scales the extraction rules. Each row of a capacitance table (OVER,
    UNDER, OVERUNDER, DIAGUNDER) holds spacing, coupling capacitance, fringe
    capacitance and resistance. A wire's capacitance comes from the tables
    of its own metal level, so the middle two columns are scaled in every
    table of levels 1 to 7 (M1 to M7), those toward M8 and M9 included, and
    the tables of M8, M9 and the pad layer are copied. RESOVER rows hold
    spacings and resistance only and are copied too."""
    lines = []
    level = None
    table = None
    in_rows = False
    scaled_rows = 0
    for line in source.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            level = int(words[1])
            table = words[2]
        elif words[:1] == ["DIST"]:
            in_rows = True
        elif words[:2] == ["END", "DIST"]:
            in_rows = False
        elif in_rows and table != "RESOVER" and level in SCALED_LEVELS:
            if len(words) != 4:
                raise ValueError(f"unexpected rule row '{line}'")
            words[1] = scaled(words[1])
            words[2] = scaled(words[2])
            line = " ".join(words)
            scaled_rows += 1
        lines.append(line)
    if scaled_rows == 0:
        raise ValueError("no capacitance rows found in the rules")
    return "\n".join(lines) + "\n", scaled_rows


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library_dir = os.path.join(arguments.out, "lib")
    os.makedirs(library_dir, exist_ok=True)

    # Liberty views without the banned cells
    banned_by_vt = {}
    kept_by_vt = {}
    for (group, vt, corner), path in library_files(arguments.platform).items():
        text = read_text(path)
        cells = list(cells_of(text))
        banned, kept = banned_in(cells, vt)
        key = (group, vt)
        if key in banned_by_vt and set(banned_by_vt[key]) != set(banned):
            sys.exit(f"{path}: banned cells differ from the other corners of {group} {vt}")
        banned_by_vt[key] = banned
        kept_by_vt[key] = kept
        stripped = strip_cells(text, cells, banned)
        left = [name for name, *_ in cells_of(stripped)]
        if len(left) != len(cells) - len(banned) or set(left) & set(banned):
            sys.exit(f"{path}: stripping left {len(left)} of {len(cells)} cells")
        target = os.path.join(library_dir, os.path.basename(path))
        write_text(target, stripped)
        print(f"{target}: {len(cells)} cells, {len(banned)} removed")

    banned_all = {}
    kept_all = {}
    for key in sorted(banned_by_vt):
        banned_all.update(banned_by_vt[key])
        kept_all.update(kept_by_vt[key])
    with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned_all):
            handle.write(name + "\n")
    print(f"\n{len(banned_all)} banned masters")
    for name in sorted(banned_all):
        print(f"  {name:34s} {banned_all[name]}")
    print(f"\n{len(kept_all)} AO/OA masters with a three-transistor stack are kept")
    for name in sorted(kept_all):
        print(f"  {name:34s} {kept_all[name]}")

    # Layer RC of the flow
    with open(os.path.join(arguments.platform, "setRC.tcl")) as handle:
        layer_rc = scale_layer_rc(handle.read())
    with open(os.path.join(arguments.out, "setRC.tcl"), "w") as handle:
        handle.write(layer_rc)

    # Extraction rules of sign-off
    with open(os.path.join(arguments.platform, "rcx_patterns.rules")) as handle:
        rules, rows = scale_rules(handle.read())
    with open(os.path.join(arguments.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)
    print(f"rcx_patterns.rules: {rows} capacitance rows on M1 to M7 scaled by {CAP_SCALE}")


if __name__ == "__main__":
    main()
