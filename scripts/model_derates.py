#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_derates.py : block derates and uncertainty into the timing model
# -----------------------------------------------------------------------------
"""Usage: model_derates.py WRITER_MODEL FIGURES MODEL

WRITER_MODEL is the model as the views session wrote it, and FIGURES holds
what model_derates.tcl measured in the same session. Exit status 1 when an
arc lacks its figures or a figure its arc.
"""

import argparse
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup",
          "recovery_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
          "removal_rising": "hold", "removal_falling": "hold"}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
THROUGH = {"combinational", "combinational_rise", "combinational_fall"}
AS_WRITTEN = {"minimum_period", "min_pulse_width"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
SLEW_TABLES = {"rise_transition", "fall_transition"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
FIGURE_NAMES = {"uncertainty": "clock uncertainty", "arrival": "arrival", "latency": "clock latency",
                "through": "delay through the block"}
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
TABLE = re.compile(r"(\w+)\(\w+\)\s*\{\s*values\(([^)]*)\)")


class Failure(Exception):
    pass


# =============================================================================
# Figures
# =============================================================================

def read_figures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    figures = {"uncertainty": {}, "arrival": {}, "latency": {}, "through": {}}
    corner = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if ended:
            raise Failure(f"{where}: line after the end")
        try:
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] == "uncertainty" and len(words) == 5 and words[2] in ("setup", "hold"):
                store(figures["uncertainty"], tuple(words[1:4]), float(words[4]), where)
            elif words[0] == "arrival" and len(words) == 8:
                store(figures["arrival"].setdefault(tuple(words[2:6]), {}), words[1],
                      (float(words[6]), float(words[7])), where)
            elif words[0] == "latency" and len(words) == 6:
                store(figures["latency"].setdefault(tuple(words[2:4]), {}), words[1],
                      (float(words[4]), float(words[5])), where)
            elif words[0] == "through" and len(words) == 7:
                store(figures["through"].setdefault(tuple(words[2:5]), {}), words[1],
                      (float(words[5]), float(words[6])), where)
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{where}: cannot parse '{line}'")
    if corner is None:
        raise Failure(f"{path}: no corner line")
    if not ended:
        raise Failure(f"{path}: no end line, so the figures are cut short")
    return corner, figures


def store(table, key, value, where):
    if key in table:
        raise Failure(f"{where}: second figure for {' '.join(key)}")
    table[key] = value


def scale(entry, side, name):
    """Derated over underated delay of one figure, early or late side."""
    if "derated" not in entry or "plain" not in entry:
        raise Failure(f"{name} is timed with derates or without them, not both")
    index = 0 if side == "early" else 1
    plain = entry["plain"][index]
    if plain == 0.0:
        raise Failure(f"{name} has no {side} delay without derates")
    return entry["derated"][index] / plain


# =============================================================================
# Liberty groups
# =============================================================================

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("unbalanced braces in the model")


def attribute(group, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", group, re.M)
    return match.group(1).strip() if match else None


def rewrite(values, change):
    return NUMBER.sub(lambda number: text_number(change(float(number.group(0)))), values)


def text_number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# =============================================================================
# Arcs
# =============================================================================

class Model:
    def __init__(self, figures):
        self.figures = figures
        self.used = {kind: set() for kind in figures}
        self.summary = {}

    def figure(self, kind, key, name):
        if key not in self.figures[kind]:
            raise Failure(f"no {FIGURE_NAMES[kind]} of the session for {name}")
        self.used[kind].add(key)
        return self.figures[kind][key]

    def note(self, label, ratios=(), uncertainty=None):
        entry = self.summary.setdefault(label, {"arcs": 0, "ratio": [], "uncertainty": []})
        entry["arcs"] += 1
        entry["ratio"] += ratios
        if uncertainty is not None:
            entry["uncertainty"].append(uncertainty)

    def timing(self, pin, group):
        """The timing group with the session's derates and uncertainty in its tables."""
        kind = attribute(group, "timing_type") or "combinational"
        related = attribute(group, "related_pin")
        side = "early" if "sdf_cond" in group else "late"
        name = f"{pin} from {related}"
        tables = [(match, match.group(1)) for match in TABLE.finditer(group)]

        if kind in AS_WRITTEN:
            self.note(kind)
            return group

        changes = {}
        ratios = []
        if kind in CHECKS:
            check = CHECKS[kind]
            uncertainty = self.figure("uncertainty", (pin, check, related), f"{check} of {name}")
            for match, table in tables:
                if table not in CHECK_TABLES:
                    raise Failure(f"{kind} arc of {name} has a {table} table")
                changes[table] = lambda value, add=uncertainty: value + add
            self.note(f"{check} checks", uncertainty=uncertainty)
        elif kind in LAUNCHES:
            edge = LAUNCHES[kind]
            check = "setup" if side == "late" else "hold"
            uncertainty = self.figure("uncertainty", (pin, check, related), f"{check} of {name}")
            shift = uncertainty if side == "late" else -uncertainty
            for match, table in tables:
                if table in SLEW_TABLES:
                    continue
                if table not in DELAY_TABLES:
                    raise Failure(f"{kind} arc of {name} has a {table} table")
                key = (pin, related, edge, DELAY_TABLES[table])
                ratio = scale(self.figure("arrival", key, f"{name}, {' '.join(key[2:])}"), side, name)
                changes[table] = lambda value, ratio=ratio, shift=shift: value * ratio + shift
                ratios.append(ratio)
            self.note(f"{side} clock-to-output", ratios, shift)
        elif kind in TREES:
            side = TREES[kind]
            for match, table in tables:
                if table not in DELAY_TABLES:
                    raise Failure(f"{kind} arc of {pin} has a {table} table")
                key = (pin, DELAY_TABLES[table])
                ratio = scale(self.figure("latency", key, f"clock tree of {pin}, {key[1]}"), side, pin)
                changes[table] = lambda value, ratio=ratio: value * ratio
                ratios.append(ratio)
            self.note(f"{side} clock tree", ratios)
        elif kind in THROUGH:
            for match, table in tables:
                if table in SLEW_TABLES:
                    continue
                if table not in DELAY_TABLES:
                    raise Failure(f"{kind} arc of {name} has a {table} table")
                key = (related, pin, DELAY_TABLES[table])
                ratio = scale(self.figure("through", key, f"{related} to {pin}, {key[2]}"), side, name)
                changes[table] = lambda value, ratio=ratio: value * ratio
                ratios.append(ratio)
            self.note(f"{side} through the block", ratios)
        else:
            raise Failure(f"{kind} arc of {name} is of a kind that the figures do not cover")

        pieces = []
        last = 0
        for match, table in tables:
            if table not in changes:
                continue
            pieces += [group[last:match.start(2)], rewrite(match.group(2), changes[table])]
            last = match.end(2)
        return "".join(pieces) + group[last:]

    def unused(self):
        left = []
        for kind, table in self.figures.items():
            for key in sorted(set(table) - self.used[kind]):
                left.append(f"{kind} {' '.join(key)}")
        return left


def derate(text, model):
    pieces = []
    last = 0
    seen = 0
    for pin in re.finditer(r'^[ \t]*pin\("([^"]+)"\)\s*\{', text, re.M):
        end = group_end(text, pin.start())
        for timing in re.finditer(r"^[ \t]*timing\(\)\s*\{", text[pin.start():end], re.M):
            start = pin.start() + timing.start()
            stop = group_end(text, start)
            pieces += [text[last:start], model.timing(pin.group(1), text[start:stop])]
            last = stop
            seen += 1
    total = len(re.findall(r"^[ \t]*timing\(\)\s*\{", text, re.M))
    if seen != total:
        raise Failure(f"{total - seen} of {total} timing groups stand outside a pin")
    if not seen:
        raise Failure("the model has no timing groups")
    return "".join(pieces) + text[last:]


# =============================================================================
# Main
# =============================================================================

def span(values, form):
    if not values:
        return ""
    low, high = min(values), max(values)
    return form.format(low) if low == high else f"{form.format(low)} to {form.format(high)}"


def main():
    parser = argparse.ArgumentParser(description="Puts the session's derates and uncertainty into a model.")
    parser.add_argument("writer_model", help="model as the views session wrote it")
    parser.add_argument("figures", help="figures of the same session")
    parser.add_argument("model", help="model to write")
    args = parser.parse_args()

    try:
        corner, figures = read_figures(args.figures)
        try:
            with open(args.writer_model) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {args.writer_model}: {error}")
        library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not library or not library.group(1).endswith(f"_{corner}"):
            raise Failure(f"{args.writer_model} is not a model of corner {corner}")

        model = Model(figures)
        text = derate(text, model)
        left = model.unused()
        if left:
            raise Failure(f"{len(left)} figures match no arc of the model, first {left[0]}")
    except Failure as failure:
        print(f"MODEL DERATES FAIL: {failure}")
        sys.exit(1)

    first_line = text.index("\n") + 1 if text.startswith("/*") else 0
    text = (text[:first_line] + "/* Derates and clock uncertainty of the views session added by "
            "model_derates.py */\n" + text[first_line:])
    temporary = args.model + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.model)

    for label, entry in sorted(model.summary.items()):
        parts = [f"model_derates {library.group(1)}: {entry['arcs']} {label}"]
        if entry["ratio"]:
            parts.append(f"scaled by {span(entry['ratio'], '{:.4f}')}")
        if entry["uncertainty"]:
            parts.append(f"uncertainty {span(entry['uncertainty'], '{:+.1f}')} ps")
        print(", ".join(parts))
    print(f"model_derates {library.group(1)}: wrote {args.model}")


if __name__ == "__main__":
    main()
