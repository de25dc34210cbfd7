#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# placement_image.py : placement picture of a gse layout by unit
# -----------------------------------------------------------------------------
"""Usage: placement_image.py DEF PNG [--platform DIR] [--width PIXELS] [--levels N]

Draws the standard cells of DEF colored by unit, the SRAMs with their names,
the spare cell clusters and the die outline, with a legend strip below, and
writes an indexed PNG. Fill, decap and tap cells are drawn faintly and wires
are left out. Exit status 1 when the DEF or a cell size cannot be read.
"""

import argparse
import glob
import os
import re
import struct
import textwrap
import time
import zlib

import numpy
import klayout.db as db

UNITS = [
    ("u_distance",        (31, 119, 180)),
    ("u_heap",            (255, 127, 14)),
    ("u_visited",         (44, 160, 44)),
    ("u_id_fifo",         (214, 39, 40)),
    ("u_staging",         (148, 103, 189)),
    ("u_nbr_list",        (140, 86, 75)),
    ("u_fetch",           (188, 189, 34)),
    ("u_ctrl",            (23, 190, 207)),
    ("u_csr",             (227, 119, 194)),
    ("u_query",           (0, 60, 110)),
    ("u_results",         (152, 223, 138)),
    ("u_core_reset_sync", (255, 215, 0)),
    ("u_cfg_reset_sync",  (110, 60, 0)),
]
UNIT_INDEX    = {name: index for index, (name, _) in enumerate(UNITS)}
NO_UNIT       = (150, 150, 150)
FILL          = (236, 236, 236)
BACKGROUND    = (255, 255, 255)
SPARE_CELL    = (0, 0, 0)
SPARE_FRAME   = (255, 0, 255)
OUTLINE       = (40, 40, 40)
TEXT          = (0, 0, 0)
SRAM_TINT     = 0.30
SHADES        = 8
FANOUT_LIMIT  = 64
SCAN_PINS     = {"SI", "SE"}
SPARE_GAP     = 3000

FILL_MASTER   = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_MASTER   = re.compile(r"^fakeram")
SPARE_NAME    = re.compile(r"^spare_c(\d+)_")
CONNECTION    = re.compile(r"\( (\S+) (\S+) \)")
PLACEMENT     = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Glyphs of 5 columns (0x10 is the left one), top row first, with two more
# rows below the baseline for descenders. KLayout's text generator has no
# lower case, so the picture carries its own font.
GLYPHS = {
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1e 11 11 11 11 11 1e", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 0a 04 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 00 0f 11 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 15 15", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 11 11 1e 10 10", "q": "00 00 0f 11 11 11 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    " ": "00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 00 0c 04 08", "_": "00 00 00 00 00 00 00 1f",
    "-": "00 00 00 0e 00 00 00", ":": "00 0c 0c 00 0c 0c 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "%": "18 19 02 04 08 13 03", "/": "00 01 02 04 08 10 00",
    "+": "00 04 04 1f 04 04 00", "=": "00 00 1f 00 1f 00 00", "[": "0e 08 08 08 08 08 0e",
    "]": "0e 02 02 02 02 02 0e",
}
UNKNOWN_GLYPH = "1f 11 11 11 11 11 1f"
ADVANCE = 6
LINE_PITCH = 11


# =============================================================================
# Readers
# =============================================================================

def read_sizes(platform):
    sizes = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components and net connections of a DEF, without the wiring."""
    design = {"name": os.path.basename(path), "components": [], "nets": [], "unplaced": 0}
    declared = {}
    statements = 0
    section = None
    statement = ""
    connections = None
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("    - "):
                    connections = []
                    design["nets"].append(connections)
                    text = line[6:]
                    text = text[text.find(" "):]
                elif connections is not None and line.startswith("      ("):
                    text = line
                elif line.startswith("END NETS"):
                    section = None
                    continue
                else:
                    continue
                cut = text.find(" + ")
                if cut >= 0 or text.rstrip().endswith(";"):
                    text = text[:cut] if cut >= 0 else text
                    connections.extend(CONNECTION.findall(text))
                    connections = None
                else:
                    connections.extend(CONNECTION.findall(text))
            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += line
                if line.rstrip().endswith(";"):
                    words = statement.split()
                    place = PLACEMENT.search(statement)
                    if words[:1] == ["-"]:
                        statements += 1
                        if place:
                            design["components"].append((words[1], words[2], int(place.group(1)),
                                                         int(place.group(2)), place.group(3)))
                        else:
                            design["unplaced"] += 1
                    statement = ""
            elif line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
    if "die" not in design or "units" not in design or not design["components"]:
        raise SystemExit(f"PLACEMENT IMAGE FAIL: no die area, units or placed components in {path}")

    # A cut or unusually written DEF must not give a picture with cells missing.
    found = {"COMPONENTS": statements, "NETS": len(design["nets"])}
    for section, count in found.items():
        if declared.get(section) != count:
            raise SystemExit(f"PLACEMENT IMAGE FAIL: {path} declares {declared.get(section)} {section.lower()},"
                             f" {count} were read")
    return design


# =============================================================================
# Unit assignment
# =============================================================================

def unit_of(name):
    prefix = name.split(".", 1)[0]
    return UNIT_INDEX.get(prefix, -1) if "." in name else -1


def assign_units(cells, nets, levels):
    """Unit of every cell: its own prefix, else the majority over its nets."""
    index_of = {cell["name"]: number for number, cell in enumerate(cells)}
    unit = numpy.array([unit_of(cell["name"]) if cell["kind"] in ("logic", "sram") else -1
                        for cell in cells], dtype=numpy.int32)
    voter = numpy.array([cell["kind"] in ("logic", "sram") for cell in cells])
    seeded = unit >= 0

    # Pin list of the nets that can vote
    pin_net = []
    pin_cell = []
    for net_number, connections in enumerate(nets):
        if len(connections) > FANOUT_LIMIT:
            continue
        for instance, pin in connections:
            if instance == "PIN" or pin in SCAN_PINS:
                continue
            number = index_of.get(instance.replace("\\", ""))
            if number is not None and voter[number]:
                pin_net.append(net_number)
                pin_cell.append(number)
    pin_net = numpy.array(pin_net, dtype=numpy.int64)
    pin_cell = numpy.array(pin_cell, dtype=numpy.int64)

    # Majority vote, one level at a time
    # A tie goes to the unit listed first in UNITS.
    reached = []
    for _ in range(levels):
        known = unit[pin_cell] >= 0
        per_net = numpy.zeros((len(nets), len(UNITS)), dtype=numpy.int32)
        numpy.add.at(per_net, (pin_net[known], unit[pin_cell[known]]), 1)
        votes = numpy.zeros((len(cells), len(UNITS)), dtype=numpy.int32)
        open_pins = ~known
        numpy.add.at(votes, pin_cell[open_pins], per_net[pin_net[open_pins]])
        best = votes.argmax(axis=1)
        found = (unit < 0) & voter & (votes.max(axis=1) > 0)
        unit[found] = best[found]
        reached.append(int(found.sum()))
    return unit, seeded, reached


# =============================================================================
# Cells
# =============================================================================

def place_cells(design, sizes):
    """Name, master, kind and box in DEF units of every component."""
    units = design["units"]
    cells = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if FILL_MASTER.match(master):
            kind = "fill"
        elif SRAM_MASTER.match(master):
            kind = "sram"
        elif SPARE_NAME.match(name):
            kind = "spare"
        else:
            kind = "logic"
        cells.append({"name": name.replace("\\", ""), "master": master, "kind": kind,
                      "box": (x, y, x + width, y + height)})
    if missing:
        raise SystemExit("PLACEMENT IMAGE FAIL: no LEF size for " + ", ".join(sorted(missing)))
    return cells


# =============================================================================
# Drawing
# =============================================================================

class Canvas:
    """RGB picture of the die with a margin, and a legend strip below."""

    def __init__(self, die, width, margin, legend):
        self.x0, self.y0, self.x1, self.y1 = die
        self.pitch = -(-(self.x1 - self.x0) // (width - 2 * margin))
        self.nx = -(-(self.x1 - self.x0) // self.pitch)
        self.ny = -(-(self.y1 - self.y0) // self.pitch)
        self.margin = margin
        self.legend_top = self.ny + 2 * margin
        self.pixels = numpy.empty((self.legend_top + legend, width, 3), dtype=numpy.float32)
        self.pixels[:] = BACKGROUND

    def column(self, x):
        return self.margin + (x - self.x0) / self.pitch

    def row(self, y):
        return self.margin + self.ny - (y - self.y0) / self.pitch

    def rectangle(self, box, grow=0):
        """Pixel bounds (left, top, right, bottom), inclusive, of a DEF box."""
        left = int(numpy.floor(self.column(box[0]))) - grow
        right = int(numpy.ceil(self.column(box[2]))) - 1 + grow
        top = int(numpy.floor(self.row(box[3]))) - grow
        bottom = int(numpy.ceil(self.row(box[1]))) - 1 + grow
        return left, top, right, bottom

    def coverage(self, boxes):
        """Share of each die pixel covered by the boxes."""
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        if region.is_empty():
            return numpy.zeros((self.ny, self.nx), dtype=numpy.float32)
        area = region.rasterize(db.Point(self.x0, self.y0), db.Vector(self.pitch, self.pitch), self.nx, self.ny)
        return numpy.clip(numpy.array(area, dtype=numpy.float32)[::-1] / self.pitch ** 2, 0, 1)

    def fill(self, bounds, color):
        left, top, right, bottom = bounds
        self.pixels[max(top, 0):bottom + 1, max(left, 0):right + 1] = color

    def frame(self, bounds, color, thickness=1):
        left, top, right, bottom = bounds
        for step in range(thickness):
            self.fill((left + step, top + step, right - step, top + step), color)
            self.fill((left + step, bottom - step, right - step, bottom - step), color)
            self.fill((left + step, top + step, left + step, bottom - step), color)
            self.fill((right - step, top + step, right - step, bottom - step), color)

    def text(self, string, center, scale, color=TEXT, vertical=False):
        """Text centered on a pixel, in font pixels of scale picture pixels, reading upward when vertical."""
        region, box = text_region(string, scale)
        if vertical:
            region.transform(db.Trans(1, False, 0, 0))
            box = box.transformed(db.Trans(1, False, 0, 0))
        columns = -(-box.width() // 100) + 1
        rows = -(-box.height() // 100) + 1
        area = region.rasterize(db.Point(box.left, box.bottom), db.Vector(100, 100), columns, rows)
        share = numpy.array(area, dtype=numpy.float32)[::-1] / 10000.0
        share = numpy.round(numpy.clip(share, 0, 1) * 3) / 3
        left = int(round(center[0] - columns / 2))
        top = int(round(center[1] - rows / 2))
        target = self.pixels[top:top + rows, left:left + columns]
        share = share[:target.shape[0], :target.shape[1], None]
        target[:] = target * (1 - share) + numpy.array(color, dtype=numpy.float32) * share


def text_region(string, scale):
    """Glyph pixels as boxes at 100 units to a picture pixel, and the box of the line."""
    step = 100 * scale
    region = db.Region()
    for index, character in enumerate(string):
        rows = GLYPHS.get(character, UNKNOWN_GLYPH).split()
        for row, value in enumerate(rows):
            bits = int(value, 16)
            for column in range(5):
                if bits >> (4 - column) & 1:
                    x = (index * ADVANCE + column) * step
                    y = (8 - row) * step
                    region.insert(db.Box(round(x), round(y), round(x + step), round(y + step)))
    return region, db.Box(0, 0, round(step * (ADVANCE * len(string) - 1)), round(step * 9))


def text_width(string, scale):
    return scale * (ADVANCE * len(string) - 1)


def label_layout(name, master, width, height):
    """Lines, scale and direction that fit a name and master into a box."""
    parts = [part + "." for part in name.split(".")]
    parts[-1] = parts[-1][:-1]
    choices = []
    for cut in range(1 << (len(parts) - 1)):
        lines = [parts[0]]
        for index, part in enumerate(parts[1:]):
            if cut >> index & 1:
                lines.append(part)
            else:
                lines[-1] += part
        lines.append(master)
        for vertical in (False, True):
            along, across = (height, width) if vertical else (width, height)
            scale = min(0.85 * across / (LINE_PITCH * len(lines)),
                        0.9 * along / (ADVANCE * max(len(line) for line in lines)), 2.0)
            scale = max(numpy.floor(scale * 4) / 4, 1.0)
            # Vertical names are harder to read, so they must come out a third larger.
            choices.append((scale * (0.75 if vertical else 1.0), -len(lines), scale, vertical, lines))
    _, _, scale, vertical, lines = max(choices, key=lambda choice: choice[:2])
    return lines, scale, vertical


def spare_groups(cells):
    """Boxes around the spare cells of each cluster, one for each group of nearby cells."""
    members = {}
    for cell in cells:
        if cell["kind"] == "spare":
            members.setdefault(int(SPARE_NAME.match(cell["name"]).group(1)), []).append(cell["box"])

    def near(first, second):
        return (max(first[0] - second[2], second[0] - first[2]) <= SPARE_GAP
                and max(first[1] - second[3], second[1] - first[3]) <= SPARE_GAP)

    def union(boxes):
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    # A cluster placed beside an SRAM can fall apart into groups on both sides.
    clusters = {}
    for cluster, boxes in members.items():
        pieces = list(boxes)
        merged = True
        while merged:
            merged = False
            for index, piece in enumerate(pieces):
                touching = [other for other in pieces[index + 1:] if near(piece, other)]
                if touching:
                    rest = [other for other in pieces[index + 1:] if not near(piece, other)]
                    pieces = pieces[:index] + [union([piece] + touching)] + rest
                    merged = True
                    break
        clusters[cluster] = pieces
    return clusters


def draw_layout(canvas, cells, unit):
    """Cells by unit, SRAMs with their names, spare clusters and die outline."""
    classes = len(UNITS) + 2
    boxes = [[] for _ in range(classes)]
    fill_boxes = []
    for number, cell in enumerate(cells):
        if cell["kind"] == "fill":
            fill_boxes.append(cell["box"])
        elif cell["kind"] == "spare":
            boxes[classes - 1].append(cell["box"])
        elif cell["kind"] == "logic":
            boxes[unit[number] if unit[number] >= 0 else classes - 2].append(cell["box"])

    # Cells, blended over the faint rows
    coverage = numpy.stack([canvas.coverage(group) for group in boxes])
    logic = coverage.sum(axis=0)
    dominant = coverage.argmax(axis=0)
    rows = (canvas.coverage(fill_boxes) + logic) > 0.3
    colors = numpy.array([color for _, color in UNITS] + [NO_UNIT, SPARE_CELL], dtype=numpy.float32)
    # Color is full at 60% cover, so that regions near the 52% utilization read as solid color.
    alpha = numpy.ceil(numpy.clip(logic / 0.6, 0, 1) * SHADES)[..., None] / SHADES
    margin = canvas.margin
    plot = canvas.pixels[margin:margin + canvas.ny, margin:margin + canvas.nx]
    plot[rows] = FILL
    plot[:] = plot * (1 - alpha) + colors[dominant] * alpha
    plot[coverage[classes - 1] > 0.05] = SPARE_CELL

    # SRAM boxes and names
    for number, cell in enumerate(cells):
        if cell["kind"] != "sram":
            continue
        base = UNITS[unit[number]][1] if unit[number] >= 0 else NO_UNIT
        tint = tuple(SRAM_TINT * value + (1 - SRAM_TINT) * 255 for value in base)
        bounds = canvas.rectangle(cell["box"])
        canvas.fill(bounds, tint)
        canvas.frame(bounds, OUTLINE)
        width = bounds[2] - bounds[0] + 1
        height = bounds[3] - bounds[1] + 1
        lines, scale, vertical = label_layout(cell["name"], cell["master"], width, height)
        pitch = LINE_PITCH * scale
        center_x = (bounds[0] + bounds[2]) / 2
        center_y = (bounds[1] + bounds[3]) / 2
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * pitch
            if vertical:
                canvas.text(line, (center_x + offset, center_y), scale, vertical=True)
            else:
                canvas.text(line, (center_x, center_y + offset), scale)

    # Spare clusters, framed over the cells
    clusters = spare_groups(cells)
    for pieces in clusters.values():
        for box in pieces:
            canvas.frame(canvas.rectangle(box, grow=3), SPARE_FRAME, thickness=2)

    # Die outline
    canvas.frame((margin - 1, margin - 1, margin + canvas.nx, margin + canvas.ny), OUTLINE)
    return clusters


def draw_legend(canvas, title, notes):
    """Unit colors and markers in columns under the die, then the notes."""
    scale = 1.5
    width = canvas.pixels.shape[1] - 2 * canvas.margin
    left = canvas.margin
    canvas.text(title, (left + text_width(title, scale) / 2, canvas.legend_top + 12), scale)

    items = [(name, ("swatch", color)) for name, color in UNITS]
    items += [
        ("no unit found", ("swatch", NO_UNIT)),
        ("fill, decap and tap", ("swatch", FILL)),
        ("SRAM, tinted by unit", ("sram", None)),
        ("spare cell", ("swatch", SPARE_CELL)),
        ("spare cells of a cluster", ("frame", SPARE_FRAME)),
    ]
    columns = 5
    per_column = -(-len(items) // columns)
    top = canvas.legend_top + 30
    for index, (label, (style, color)) in enumerate(items):
        x = left + (index // per_column) * (width // columns)
        y = top + (index % per_column) * 18
        swatch = (x, y, x + 22, y + 11)
        if style == "swatch":
            canvas.fill(swatch, color)
            canvas.frame(swatch, (200, 200, 200))
        elif style == "frame":
            canvas.fill(swatch, FILL)
            canvas.fill((x + 9, y + 4, x + 13, y + 7), SPARE_CELL)
            canvas.frame(swatch, color, thickness=2)
        else:
            canvas.fill(swatch, tuple(SRAM_TINT * value + (1 - SRAM_TINT) * 255 for value in NO_UNIT))
            canvas.frame(swatch, OUTLINE)
        canvas.text(label, (x + 30 + text_width(label, scale) / 2, y + 6), scale)

    y = top + per_column * 18 + 8
    for line in textwrap.wrap(" ".join(notes), int(width / (ADVANCE * scale))):
        canvas.text(line, (left + text_width(line, scale) / 2, y + 6), scale)
        y += 16
    canvas.pixels = canvas.pixels[:y + 6]


# =============================================================================
# PNG
# =============================================================================

def write_png(path, pixels):
    """Indexed PNG of an RGB picture of at most 256 colors."""
    values = numpy.round(pixels).astype(numpy.uint32)
    packed = values[..., 0] << 16 | values[..., 1] << 8 | values[..., 2]
    palette, indices = numpy.unique(packed, return_inverse=True)
    if len(palette) > 256:
        raise SystemExit(f"PLACEMENT IMAGE FAIL: {len(palette)} colors, an indexed PNG holds 256")
    height, width = packed.shape
    raw = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    raw[:, 1:] = indices.reshape(height, width)
    colors = numpy.stack([palette >> 16, palette >> 8 & 255, palette & 255], axis=1).astype(numpy.uint8)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colors.tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))
    return len(palette)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("image", metavar="PNG")
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", default_platform))
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--levels", type=int, default=4, help="net levels that a unit is carried over")
    arguments = parser.parse_args()
    start = time.time()

    sizes = read_sizes(arguments.platform)
    if not sizes:
        raise SystemExit(f"PLACEMENT IMAGE FAIL: no cell sizes in the LEF files of '{arguments.platform}'")
    design = read_def(arguments.def_file)
    cells = place_cells(design, sizes)
    unit, seeded, found = assign_units(cells, design["nets"], arguments.levels)

    kinds = numpy.array([cell["kind"] for cell in cells])
    logic = kinds == "logic"
    total = int(logic.sum())
    named = int((seeded & logic).sum())
    left = int(((unit < 0) & logic).sum())
    spares = int((kinds == "spare").sum())
    ties = sum(1 for cell in cells if cell["kind"] == "spare" and cell["name"].endswith("_tie"))
    srams = int((kinds == "sram").sum())
    if named == 0:
        raise SystemExit(f"PLACEMENT IMAGE FAIL: no cell of {arguments.def_file} carries a unit prefix")

    canvas = Canvas(design["die"], arguments.width, margin=8, legend=240)
    clusters = draw_layout(canvas, cells, unit)
    groups = sum(len(pieces) for pieces in clusters.values())
    die_width = (design["die"][2] - design["die"][0]) / design["units"]
    die_height = (design["die"][3] - design["die"][1]) / design["units"]
    title = (f"{design['name']}, {arguments.def_file}: placed cells by unit, die {die_width:.3f} x {die_height:.3f} um,"
             f" {srams} SRAMs, {spares - ties:,} spare and {ties} tie cells in {len(clusters)} clusters, no wires")
    notes = [
        f"Registers and SRAMs take the unit of their instance name ({named:,} cells).",
        f"Every other cell takes the unit that is most frequent among the assigned cells on its nets,",
        f"over {arguments.levels} levels of nets, leaving out scan pins and nets of more than {FANOUT_LIMIT} pins"
        f" ({total - named - left:,} cells).",
        f"{left:,} of {total:,} logic cells ({left / total:.1%}) found no unit and are grey.",
    ]
    draw_legend(canvas, title, notes)
    colors = write_png(arguments.image, canvas.pixels)

    print(f"DEF            {arguments.def_file}")
    print(f"logic cells    {total:>8,}")
    print(f"by name        {named:>8,}")
    for level, count in enumerate(found, start=1):
        print(f"by nets, {level}     {count:>8,}")
    for index, (name, _) in enumerate(UNITS):
        print(f"  {name:<18} {int((logic & (unit == index)).sum()):>8,}")
    print(f"no unit        {left:>8,}  {left / total:.1%}")
    print(f"with a unit    {total - left:>8,}  {(total - left) / total:.1%}")
    print(f"spare cells    {spares:>8,}  in {len(clusters)} clusters, {groups} frames")
    print(f"SRAMs          {srams:>8,}")
    print(f"unplaced       {design['unplaced']:>8,}  left out")
    print(f"picture        {arguments.image}  {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]},"
          f" {colors} colors, {os.path.getsize(arguments.image):,} bytes")
    print(f"time           {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
