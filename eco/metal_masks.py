#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_masks.py : mask layers that a metal fix changed
# -----------------------------------------------------------------------------
"""Usage: metal_masks.py --start GDS --fixed GDS --tech LYT [--threads N] [--out FILE]

Compares the GDS of a metal fix with the GDS of the layout it started from,
layer by layer, and lists the metal and via masks whose shapes differ, with
the count and area of the differing pieces (the XOR of the two layouts,
through the cell hierarchy). The pin datatype of a metal is drawn on its mask
and counts with it. Layer names come from the layer map of the technology
file. Exit status 1 when a GDS or the layer map is missing or can't be read,
or when the two files differ in top cell or database unit.
"""

import argparse
import os
import re
import sys

import klayout.db as db

MASK = re.compile(r"^(M|V)\d+$")


def fail(message):
    print(f"METAL MASKS FAIL: {message}")
    sys.exit(1)


def read_layer_map(path):
    """Layer name to its (layer, datatype) pairs, pins folded into their metal."""
    if not os.path.isfile(path):
        fail(f"no technology file {path}")
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        base, _, purpose = name.partition(".")
        key = base if MASK.match(base) and purpose == "PIN" else name
        names.setdefault(key, set()).add((int(layer), int(datatype)))
    if not any(MASK.match(name) for name in names):
        fail(f"no metal or via layer in the layer map of {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def mask_region(layout, top, pairs, store):
    parts = []
    for layer, datatype in sorted(pairs):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            parts.append(db.Region(top.begin_shapes_rec(index), store))
    if not parts:
        return db.Region()
    region = parts[0]
    for part in parts[1:]:
        region += part
    return region


def sort_key(name):
    return (name[0] != "M", int(name[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the layout before the fix")
    parser.add_argument("--fixed", required=True, help="GDS of the fixed layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--out")
    arguments = parser.parse_args()

    names = read_layer_map(arguments.tech)
    start, start_top = read_layout(arguments.start)
    fixed, fixed_top = read_layout(arguments.fixed)
    if start_top.name != fixed_top.name:
        fail(f"top cells differ: {start_top.name} and {fixed_top.name}")
    if abs(start.dbu - fixed.dbu) > 1e-12:
        fail(f"database units differ: {start.dbu} and {fixed.dbu}")

    # Layers that the map does not name are compared by number, so that
    # nothing in the files goes unread.
    named = {pair for pairs in names.values() for pair in pairs}
    present = set()
    for layout in (start, fixed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = [f"start {arguments.start}", f"fixed {arguments.fixed}",
             f"{'layer':<10} {'gds':<14} {'pieces':>8} {'area um2':>12}"]
    differing = []
    rows = [(name, names[name]) for name in sorted(filter(MASK.match, names), key=sort_key)]
    rows += [(name, pairs) for name, pairs in sorted(names.items())
             if not MASK.match(name) and pairs & present]
    rows += [(f"{layer}/{datatype}", {(layer, datatype)}) for layer, datatype in sorted(present - named)]
    for name, pairs in rows:
        before = mask_region(start, start_top, pairs, store)
        after = mask_region(fixed, fixed_top, pairs, store)
        difference = (before ^ after).flatten()
        pieces = difference.count()
        area = difference.area() * start.dbu * start.dbu
        gds = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(pairs))
        lines.append(f"{name:<10} {gds:<14} {pieces:>8} {area:>12.4f}")
        if pieces:
            differing.append(name)
    mask_names = [name for name in differing if MASK.match(name)]
    lines.append(f"mask layers that differ: {len(mask_names)}, {' '.join(mask_names) or 'none'}")
    unnamed = [name for name in differing if not MASK.match(name)]
    if unnamed:
        lines.append(f"other layers that differ: {' '.join(unnamed)}")

    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("METAL MASKS DONE")


if __name__ == "__main__":
    main()
