#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_changes.py : changed standard cells between frozen and ECO layouts
# -----------------------------------------------------------------------------
"""Usage: eco_changes.py --frozen DEF --eco DEF --banned LIST --replaced MAP
                      [--list FILE] [--limit PERCENT]

Spare cells are neither logic cells nor changes, and must keep their masters
and places. Exit status 1 when a layout cannot be read, when a banned cell is
left or a tap or spare cell changed, when the replacement map disagrees with the layouts, or
when the changes beyond the banned cells' replacements reach the limit share
of the frozen layout's logic cells.
"""

import argparse
import collections
import re
import sys

MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
SPARE = re.compile(r"^spare_c\d+_")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))? ;$")
LIMIT_PCT = 5.0


class Miss(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_components(path):
    """Logic, tap and spare cells of a DEF by name (master and placement), and the fill count."""
    cells, taps, spares, fill = {}, {}, {}, 0
    section, statement = False, ""
    try:
        handle = open(path)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = True
                continue
            if not section:
                continue
            if stripped == "END COMPONENTS":
                break
            statement = (statement + " " + stripped).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise Miss(f"cannot parse '{statement[:80]}' in {path}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            statement = ""
            if MACRO.match(master):
                continue
            place = (match.group(4), match.group(5), match.group(6)) if match.group(3) else None
            if master.startswith("TAPCELL"):
                taps[name] = (master, place)
            elif SPARE.match(name):
                spares[name] = (master, place)
            elif PHYSICAL.match(master):
                fill += 1
            else:
                cells[name] = (master, place)
    if not section:
        raise Miss(f"no COMPONENTS section in {path}")
    if statement:
        raise Miss(f"unfinished statement '{statement[:80]}' in {path}")
    return cells, taps, spares, fill


def read_banned(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")


def read_replaced(path):
    """Banned instance to the cells that replace it, from the replacement stage."""
    replaced = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or len(words) % 2:
                raise Miss(f"cannot parse line {number} of {path}: '{line.strip()}'")
            replaced[words[0]] = (words[1], dict(zip(words[2::2], words[3::2])))
    return replaced


# =============================================================================
# Comparison
# =============================================================================

def compare(frozen, eco, banned, replaced):
    """Rows of (instance, master before, master after, change, reason, replacement)."""
    by_new = {}
    for old, (old_master, added) in replaced.items():
        if old not in frozen or frozen[old][0] != old_master:
            raise Miss(f"replacement map names {old} ({old_master}), which the frozen layout does not hold")
        if old_master not in banned:
            raise Miss(f"replacement map names {old} ({old_master}), which is not banned")
        if old in eco:
            raise Miss(f"replaced instance {old} is still in the ECO layout")
        for new in added:
            by_new[new] = old

    rows = []
    for name, (master, place) in frozen.items():
        banned_before = master in banned
        if name not in eco:
            reason = "banned cell split into allowed cells" if name in replaced else \
                "banned cell removed" if banned_before else "removed by repair"
            rows.append((name, master, "-", "removed", reason, banned_before))
            continue
        new_master, new_place = eco[name]
        if new_master != master:
            reason = "banned cell swapped for an allowed cell" if banned_before else "resized by repair"
            rows.append((name, master, new_master, "resized", reason, banned_before))
        elif new_place != place:
            rows.append((name, master, new_master, "moved", "moved by legalization", banned_before))
    for name, (master, place) in eco.items():
        if name in frozen:
            continue
        if name in by_new:
            rows.append((name, "-", master, "added", f"replaces banned {by_new[name]}", True))
        else:
            reason = "hold buffer" if name.startswith("hold") else "buffer or gate of repair"
            rows.append((name, "-", master, "added", reason, False))
    return sorted(rows)


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--replaced", required=True, help="replacement map of the ECO's first stage")
    parser.add_argument("--list", help="file for the list of changed instances")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        frozen, frozen_taps, frozen_spares, frozen_fill = read_components(arguments.frozen)
        eco, eco_taps, eco_spares, eco_fill = read_components(arguments.eco)
        replaced = read_replaced(arguments.replaced)
        if not frozen:
            raise Miss(f"no logic cells in {arguments.frozen}")
        rows = compare(frozen, eco, banned, replaced)
    except Miss as miss:
        print(f"ECO CHANGES FAIL: {miss}")
        sys.exit(1)

    counts = collections.Counter((row[5], row[3]) for row in rows)
    left = sorted(name for name, (master, _) in eco.items() if master in banned)
    replacement = sum(1 for row in rows if row[5])
    other = len(rows) - replacement
    share = 100.0 * other / len(frozen)

    print(f"{'frozen logic cells':<34} {len(frozen):>8}")
    print(f"{'ECO logic cells':<34} {len(eco):>8}")
    print(f"{'fill and decap cells':<34} {frozen_fill:>8} {eco_fill:>8}  (not counted)")
    print(f"{'tap cells':<34} {len(frozen_taps):>8} {len(eco_taps):>8}  (not counted, must not change)")
    print(f"{'spare and spare tie cells':<34} {len(frozen_spares):>8} {len(eco_spares):>8}  "
          f"(not counted, must not change)")
    for change in ("removed", "resized", "added", "moved"):
        print(f"{'banned replacements ' + change:<34} {counts[(True, change)]:>8}")
    for change in ("removed", "resized", "added", "moved"):
        print(f"{'other changes ' + change:<34} {counts[(False, change)]:>8}")
    print(f"{'banned replacements':<34} {replacement:>8}")
    print(f"{'other changes':<34} {other:>8}  {share:.2f}% of the frozen logic cells")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("# instance\tmaster before\tmaster after\tchange\treason\n")
            for row in rows:
                handle.write("\t".join(row[:5]) + "\n")

    failures = []
    taps_changed = [name for name in frozen_taps.keys() | eco_taps.keys() if frozen_taps.get(name) != eco_taps.get(name)]
    if taps_changed:
        failures.append(f"MISS {len(taps_changed)} tap cells differ from the frozen layout")
    spares_changed = sorted(name for name in frozen_spares.keys() | eco_spares.keys()
                            if frozen_spares.get(name) != eco_spares.get(name))
    if spares_changed:
        failures.append(f"MISS {len(spares_changed)} spare cells differ from the frozen layout, "
                        f"first {spares_changed[0]}")
    if left:
        failures.append(f"MISS {len(left)} banned instances left in the ECO layout, first {left[0]}")
    if share >= arguments.limit:
        failures.append(f"MISS {other} of {len(frozen)} logic cells ({share:.2f}%) changed beyond the "
                        f"banned cells' replacements, limit under {arguments.limit:g}%")
    for failure in failures:
        print(failure)
    if failures:
        print(f"ECO CHANGES FAIL: {len(failures)} failed")
        sys.exit(1)
    print("ECO CHANGES PASS")


if __name__ == "__main__":
    main()
