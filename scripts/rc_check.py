#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rc_check.py : scaled wire capacitance against the kit
# -----------------------------------------------------------------------------
"""Usage: rc_check.py --kit-rules FILE --rules FILE --kit-rc FILE --rc FILE

Compares the updated extraction rules and layer RC with the kit's, value by
value. Every capacitance of a wire on M1 to M7 must be exactly 1.1 times the
kit's, and every other value and line must be unchanged. Exit status 1 on any
difference, or when a file cannot be read or holds no capacitance.
"""

import argparse
import collections
import decimal
import os
import re
import sys

SCALE = decimal.Decimal("1.1")
SCALED_LEVELS = range(1, 8)


def rule_values(path):
    """Yields (line number, level, table, words) for every line of a rules
    file, with level and table None outside the rows of a table."""
    level = table = None
    in_rows = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            level, table = int(words[1]), words[2]
            yield number, None, None, words
        elif words[:1] == ["DIST"]:
            in_rows = True
            yield number, None, None, words
        elif words[:2] == ["END", "DIST"]:
            in_rows = False
            yield number, None, None, words
        elif in_rows:
            yield number, level, table, words
        else:
            yield number, None, None, words


def check_rules(kit_path, path, misses):
    kit_lines = list(rule_values(kit_path))
    lines = list(rule_values(path))
    if len(kit_lines) != len(lines):
        misses.append(f"rules: {len(lines)} lines against the kit's {len(kit_lines)}")
        return {}
    ratios = collections.defaultdict(list)
    for (number, level, table, kit_words), (_, _, _, words) in zip(kit_lines, lines):
        capacitance = level is not None and table != "RESOVER"
        if len(words) != len(kit_words) or (capacitance and len(words) != 4):
            misses.append(f"rules line {number}: '{' '.join(words)}' against '{' '.join(kit_words)}'")
            continue
        for column, (kit_word, word) in enumerate(zip(kit_words, words)):
            if capacitance and column in (1, 2):
                kit_value, value = decimal.Decimal(kit_word), decimal.Decimal(word)
                wanted = kit_value * SCALE if level in SCALED_LEVELS else kit_value
                if value != wanted:
                    misses.append(f"rules line {number}: M{level} {table} capacitance {word}, "
                                  f"wanted {wanted.normalize()}")
                elif kit_value:
                    ratios[level].append(value / kit_value)
            elif word != kit_word and not (re.match(r"[-0-9.]", word)
                                           and decimal.Decimal(word) == decimal.Decimal(kit_word)):
                misses.append(f"rules line {number}: '{word}' against the kit's '{kit_word}'")
    return ratios


def layer_rc(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            entries[f"line {number}"] = (line.strip(), {})
            continue
        options = {}
        flags = []
        rest = words[1:]
        while rest:
            if len(rest) > 1 and not rest[1].startswith("-"):
                options[rest[0]] = rest[1]
                rest = rest[2:]
            else:
                flags.append(rest.pop(0))
        key = " ".join([words[0]] + [f"{name} {value}" for name, value in options.items()
                                     if name in ("-layer", "-via")] + flags)
        entries[key] = (line.strip(), options)
    return entries


def check_layer_rc(kit_path, path, misses):
    kit_entries = layer_rc(kit_path)
    entries = layer_rc(path)
    if set(kit_entries) != set(entries):
        misses.append(f"layer RC: entries differ, {sorted(set(kit_entries) ^ set(entries))}")
        return {}
    ratios = {}
    for key, (kit_line, kit_options) in kit_entries.items():
        line, options = entries[key]
        if not kit_options:
            if line != kit_line:
                misses.append(f"layer RC: '{line}' against the kit's '{kit_line}'")
            continue
        layer = re.match(r"M(\d+)$", kit_options.get("-layer", ""))
        scaled = (layer and int(layer.group(1)) in SCALED_LEVELS) or key.startswith("set_wire_rc")
        for name, kit_word in kit_options.items():
            word = options.get(name)
            if word is None:
                misses.append(f"layer RC: {key} lacks {name}")
            elif name == "-capacitance":
                wanted = decimal.Decimal(kit_word) * (SCALE if scaled else 1)
                if decimal.Decimal(word) != wanted:
                    misses.append(f"layer RC: {key} capacitance {word}, wanted {wanted.normalize()}")
                else:
                    ratios[key] = decimal.Decimal(word) / decimal.Decimal(kit_word)
            elif name in ("-layer", "-via"):
                continue
            elif decimal.Decimal(word) != decimal.Decimal(kit_word):
                misses.append(f"layer RC: {key} {name} {word} against the kit's {kit_word}")
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("--kit-rules", "--rules", "--kit-rc", "--rc"):
        parser.add_argument(name, required=True)
    arguments = parser.parse_args()
    for path in (arguments.kit_rules, arguments.rules, arguments.kit_rc, arguments.rc):
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")

    misses = []
    rule_ratios = check_rules(arguments.kit_rules, arguments.rules, misses)
    rc_ratios = check_layer_rc(arguments.kit_rc, arguments.rc, misses)

    print(f"{'rules':10s} {'values':>7s} {'least':>9s} {'most':>9s}")
    for level in sorted(rule_ratios):
        values = rule_ratios[level]
        print(f"M{level:<9d} {len(values):7d} {min(values):9.6f} {max(values):9.6f}")
    print(f"\n{'layer RC':30s} {'ratio':>9s}")
    for key in sorted(rc_ratios):
        print(f"{key:30s} {rc_ratios[key]:9.6f}")

    if not rule_ratios or not rc_ratios:
        misses.append("no capacitance compared")
    missing = [level for level in SCALED_LEVELS if level not in rule_ratios]
    if missing and rule_ratios:
        misses.append(f"rules: no nonzero capacitance on M{missing}")
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if misses:
        print(f"{len(misses)} misses")
        sys.exit(1)
    print("capacitance x1.1 on M1 to M7 and nothing else changed")


if __name__ == "__main__":
    main()
