#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_image.py : global route congestion map of a gse layout
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import textwrap
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_image as picture  # noqa: E402

db = picture.db

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYER      = "M1"
TECH_LEF       = "asap7_tech_1x_201209.lef"
GCELL          = 570

LIMITS  = [0.50, 0.70, 0.85, 1.00]
CLASSES = [
    ("below 50%",   (222, 235, 247)),
    ("50 to 70%",   (120, 190, 120)),
    ("70 to 85%",   (250, 215, 60)),
    ("85 to 100%",  (245, 130, 30)),
    ("over 100%",   (200, 20, 30)),
]
SRAM_FRAME = (0, 0, 0)

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
POINT  = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT   = re.compile(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Orientations as maps of a point, before the box is moved back to its origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


def fail(message):
    print(f"CONGESTION IMAGE FAIL: {message}")
    sys.exit(1)


# =============================================================================
# LEF
# =============================================================================

def read_technology(path):
    """Direction, minimum width and spacing in um of every routing layer."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and len(words) >= 2:
                entry = layers[name]
                if words[0] == "DIRECTION":
                    entry.setdefault("direction", words[1])
                elif words[0] in ("WIDTH", "SPACING") and len(words) >= 3 and words[2] == ";":
                    entry.setdefault(words[0].lower(), float(words[1]))
    for layer in ROUTING_LAYERS:
        entry = layers.get(layer, {})
        if entry.get("direction") not in ("HORIZONTAL", "VERTICAL") or "width" not in entry or "spacing" not in entry:
            raise Fault(f"no direction, width or spacing of {layer} in {path}")
    return layers


def read_macros(paths):
    """Size, blocking shapes and signal pins by layer, in um, of the SRAM masters."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            layer = None
            inside = None
            power = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "shapes": [], "pins": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    power = False
                elif words[0] == "USE":
                    power = words[1] in ("POWER", "GROUND")
                elif words[0] in ("OBS", "PORT"):
                    inside = words[0]
                    layer = None
                elif words[0] == "END" and inside and len(words) == 1:
                    inside = None
                elif inside and words[0] == "LAYER":
                    layer = words[1]
                elif inside and words[0] == "RECT" and layer in ROUTING_LAYERS:
                    values = [float(value) for value in NUMBER.findall(line)]
                    if len(values) != 4:
                        raise Fault(f"cannot read '{line.strip()}' in {path}")
                    macro["shapes"].append((layer, values))
                    if inside == "PORT" and not power:
                        macro["pins"].append((layer, values))
                elif inside and words[0] == "POLYGON" and layer in ROUTING_LAYERS:
                    raise Fault(f"{path} draws a polygon on {layer}, which is not read")
    return macros


# =============================================================================
# DEF
# =============================================================================

def read_def_wiring(path):
    """Tracks, via masters and power wiring of a DEF, in DEF units."""
    tracks = {}
    vias = {}
    specials = []
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if section is None:
                if line.startswith("TRACKS "):
                    words = line.split()
                    try:
                        start, count, step = int(words[2]), int(words[4]), int(words[6])
                        layers = words[words.index("LAYER") + 1:-1]
                    except (IndexError, ValueError):
                        raise Fault(f"{path} line {number}: cannot parse '{line.strip()}'")
                    for layer in layers:
                        tracks.setdefault((layer, words[1]), set()).update(range(start, start + count * step, step))
                elif line.startswith(("VIAS ", "SPECIALNETS ")):
                    section = line.split()[0]
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "VIAS":
                statement += line
                if line.rstrip().endswith(";"):
                    words = statement.split()
                    if words[:1] == ["-"]:
                        vias[words[1]] = via_shapes(statement, path)
                    statement = ""
            else:
                specials.append((number, line))
    return tracks, vias, specials


def via_shapes(statement, path):
    """Metal boxes of a DEF via, given as rectangles or by a via rule."""
    shapes = [(layer, tuple(int(value) for value in box)) for layer, *box in RECT.findall(statement)]
    if shapes:
        return shapes
    if "VIARULE" not in statement:
        raise Fault(f"the via '{statement.split()[1]}' in {path} has neither rectangles nor a via rule")
    values = {}
    for part in statement.rstrip().rstrip(";").split("+")[1:]:
        words = part.split()
        if words:
            values[words[0]] = words[1:]
    try:
        bottom, _, top = values["LAYERS"][:3]
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"][:2])
        gap_x, gap_y = (int(value) for value in values["CUTSPACING"][:2])
        enclosure = [int(value) for value in values["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in values["ROWCOL"][:2])
        origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(value) for value in values.get("OFFSET", ["0"] * 4)[:4]]
    except (KeyError, ValueError):
        raise Fault(f"cannot read the via '{statement.split()[1]}' in {path}")
    half_x = (columns * cut_x + (columns - 1) * gap_x) / 2
    half_y = (rows * cut_y + (rows - 1) * gap_y) / 2
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[:2], offset[:2]),
                                                        (top, enclosure[2:], offset[2:])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes.append((layer, (round(x - half_x - grow_x), round(y - half_y - grow_y),
                               round(x + half_x + grow_x), round(y + half_y + grow_y))))
    return shapes


def special_shapes(specials, vias, path):
    """Boxes of the power wires and vias on the routing layers."""
    shapes = {layer: [] for layer in ROUTING_LAYERS}
    for number, line in specials:
        text = line.strip()
        if text.startswith("- ") or text in (";", ""):
            continue
        words = text.split()
        if words[0] == "+" and words[1:2] == ["RECT"]:
            found = RECT.search(text)
            if found and found.group(1) in shapes:
                shapes[found.group(1)].append(tuple(int(value) for value in found.groups()[1:]))
            continue
        if words[0] == "+" and words[1:2] == ["POLYGON"]:
            raise Fault(f"{path} line {number}: polygon in the power wiring, which is not read")
        if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            words = words[2:] if words[1] != "SHIELD" else words[3:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            continue
        try:
            layer, width = words[0], int(words[1])
            rest = " ".join(words[2:])
            points = []
            for x, y in POINT.findall(rest):
                points.append((int(x) if x != "*" else points[-1][0], int(y) if y != "*" else points[-1][1]))
        except (IndexError, ValueError):
            raise Fault(f"{path} line {number}: cannot parse '{text}'")
        tail = rest[rest.rfind(")") + 1:].split() if ")" in rest else []
        if tail and tail[0] != ";" and not tail[0].startswith("+"):
            if tail[0] not in vias:
                raise Fault(f"{path} line {number}: via {tail[0]} is not defined in the DEF")
            if [word for word in tail[1:] if word not in (";", "N")]:
                raise Fault(f"{path} line {number}: cannot read a turned or repeated via in '{text}'")
            x, y = points[-1]
            for via_layer, box in vias[tail[0]]:
                if via_layer in shapes:
                    shapes[via_layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))
            continue
        if layer not in shapes:
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


def sram_shapes(design, macros):
    """Blocking boxes and signal pins of the placed SRAMs by layer, and their outlines."""
    units = design["units"]
    shapes = {layer: [] for layer in ROUTING_LAYERS}
    pins = {layer: [] for layer in ROUTING_LAYERS}
    outlines = []
    for name, master, x, y, orient in design["components"]:
        if not picture.SRAM_MASTER.match(master):
            continue
        if master not in macros or not macros[master]["size"]:
            raise Fault(f"no LEF for the SRAM {name} ({master})")
        turn = ORIENTATIONS[orient]
        width, height = (round(value * units) for value in macros[master]["size"])
        corners = [turn(*point) for point in ((0, 0), (width, height))]
        left = min(point[0] for point in corners)
        bottom = min(point[1] for point in corners)

        def placed(values):
            ends = [turn(round(values[0] * units), round(values[1] * units)),
                    turn(round(values[2] * units), round(values[3] * units))]
            return (x - left + min(end[0] for end in ends), y - bottom + min(end[1] for end in ends),
                    x - left + max(end[0] for end in ends), y - bottom + max(end[1] for end in ends))

        for layer, values in macros[master]["shapes"]:
            shapes[layer].append(placed(values))
        for layer, values in macros[master]["pins"]:
            pins[layer].append(placed(values))
        size = (abs(corners[1][0] - corners[0][0]), abs(corners[1][1] - corners[0][1]))
        outlines.append((name, (x, y, x + size[0], y + size[1])))
    if not outlines:
        raise Fault("no SRAM in the DEF")
    return shapes, pins, outlines


# =============================================================================
# Route guides
# =============================================================================

class Grid:
    """Gcells of the router: a fixed pitch from the die origin, with the
    remainder of the die added to the last row and column."""

    def __init__(self, die, pitch):
        self.x0, self.y0, self.x1, self.y1 = die
        self.pitch = pitch
        self.nx = max((self.x1 - self.x0) // pitch, 1)
        self.ny = max((self.y1 - self.y0) // pitch, 1)

    def columns(self, x):
        return numpy.minimum((numpy.asarray(x) - self.x0) // self.pitch, self.nx - 1)

    def rows(self, y):
        return numpy.minimum((numpy.asarray(y) - self.y0) // self.pitch, self.ny - 1)

    def widths(self):
        edges = numpy.minimum(self.x0 + self.pitch * numpy.arange(self.nx + 1), self.x1)
        edges[-1] = self.x1
        return numpy.diff(edges)

    def heights(self):
        edges = numpy.minimum(self.y0 + self.pitch * numpy.arange(self.ny + 1), self.y1)
        edges[-1] = self.y1
        return numpy.diff(edges)

    def on_grid(self, x, y):
        def edge(value, low, high, count):
            return value == high or (value - low) % self.pitch == 0 and (value - low) // self.pitch < count
        return edge(x, self.x0, self.x1, self.nx) and edge(y, self.y0, self.y1, self.ny)


def read_guides(path, grid, horizontal):
    """Wire guides as (net, layer, row or column across, first and last gcell along)."""
    layer_index = {layer: index for index, layer in enumerate(ROUTING_LAYERS)}
    wires = []
    nets = 0
    guides = 0
    pin_guides = 0
    state = "name"
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            where = f"{path} line {number}"
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise Fault(f"{where}: expected a net name, found '{line.strip()}'")
                state = "open"
            elif state == "open":
                if words != ["("]:
                    raise Fault(f"{where}: expected '(' after the net name, found '{line.strip()}'")
                nets += 1
                state = "guides"
            elif words == [")"]:
                state = "name"
            else:
                if len(words) != 5:
                    raise Fault(f"{where}: cannot parse '{line.strip()}'")
                try:
                    x0, y0, x1, y1 = (int(value) for value in words[:4])
                except ValueError:
                    raise Fault(f"{where}: cannot parse '{line.strip()}'")
                layer = words[4]
                if layer != PIN_LAYER and layer not in layer_index:
                    raise Fault(f"{where}: unknown layer {layer}, signals route on M1 to M7")
                if not (grid.x0 <= x0 < x1 <= grid.x1 and grid.y0 <= y0 < y1 <= grid.y1):
                    raise Fault(f"{where}: guide '{line.strip()}' is empty or leaves the die")
                if not (grid.on_grid(x0, y0) and grid.on_grid(x1, y1)):
                    raise Fault(f"{where}: guide '{line.strip()}' is off the {grid.pitch} dbu gcell grid")
                guides += 1
                if layer == PIN_LAYER:
                    pin_guides += 1
                    continue
                first_column = min((x0 - grid.x0) // grid.pitch, grid.nx - 1)
                last_column = min((x1 - 1 - grid.x0) // grid.pitch, grid.nx - 1)
                first_row = min((y0 - grid.y0) // grid.pitch, grid.ny - 1)
                last_row = min((y1 - 1 - grid.y0) // grid.pitch, grid.ny - 1)
                if horizontal[layer]:
                    across, first, last, span = first_row, first_column, last_column, last_row - first_row
                else:
                    across, first, last, span = first_column, first_row, last_row, last_column - first_column
                if span:
                    raise Fault(f"{where}: guide '{line.strip()}' is {span + 1} gcells wide across {layer},"
                                f" which is not one wire")
                if last > first:
                    wires.append((nets - 1, layer_index[layer], across, first, last))
    if state != "name":
        raise Fault(f"{path} ends inside a net")
    if not guides:
        raise Fault(f"{path} holds no route guide")
    return numpy.array(wires, dtype=numpy.int64).reshape(-1, 5), nets, guides, pin_guides


def guide_demand(wires, grid, horizontal):
    """Nets crossing each gcell along each layer. A net counts once per gcell
    and layer, because the guides of one net overlap where they join."""
    demand = numpy.zeros((len(ROUTING_LAYERS), grid.ny, grid.nx), dtype=numpy.int64)
    if not len(wires):
        return demand
    net, layer, across, first, last = wires.T
    lengths = last - first + 1
    owner = numpy.repeat(numpy.arange(len(wires)), lengths)
    along = first[owner] + numpy.arange(lengths.sum()) - numpy.repeat(numpy.cumsum(lengths) - lengths, lengths)
    flat = numpy.array([horizontal[name] for name in ROUTING_LAYERS])[layer[owner]]
    rows = numpy.where(flat, across[owner], along)
    columns = numpy.where(flat, along, across[owner])
    cell = (layer[owner] * grid.ny + rows) * grid.nx + columns
    cell = numpy.unique(net[owner] * demand.size + cell) % demand.size
    demand.reshape(-1)[:] = numpy.bincount(cell, minlength=demand.size)
    return demand


# =============================================================================
# Track capacity
# =============================================================================

def free_tracks(grid, tracks, horizontal, technology, blockers, pins, units):
    """Tracks of each layer in each gcell, less the share of their length
    that lies too close to a blocking shape for a wire of minimum width."""
    capacity = numpy.zeros((len(ROUTING_LAYERS), grid.ny, grid.nx))
    widths = grid.widths()
    heights = grid.heights()
    for index, layer in enumerate(ROUTING_LAYERS):
        axis = "Y" if horizontal[layer] else "X"
        low, high = (grid.y0, grid.y1) if horizontal[layer] else (grid.x0, grid.x1)
        positions = numpy.array(sorted(value for value in tracks.get((layer, axis), ()) if low <= value < high))
        if not len(positions):
            raise Fault(f"the DEF has no {axis} tracks on {layer}, its preferred direction")

        # Blocking shapes, grown by the half width and spacing of a wire
        grow = round((technology[layer]["width"] / 2 + technology[layer]["spacing"]) * units) - 1
        region = db.Region()
        for box in blockers[layer]:
            region.insert(db.Box(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

        # Track lines one unit wide, so that area reads as length
        lines = db.Region()
        for value in positions:
            if horizontal[layer]:
                lines.insert(db.Box(grid.x0, int(value), grid.x1, int(value) + 1))
            else:
                lines.insert(db.Box(int(value), grid.y0, int(value) + 1, grid.y1))
        lost = lines & region
        area = numpy.zeros((grid.ny + 1, grid.nx + 1))
        if not lost.is_empty():
            area[:] = lost.rasterize(db.Point(grid.x0, grid.y0), db.Vector(grid.pitch, grid.pitch),
                                     grid.nx + 1, grid.ny + 1)
        area[:, grid.nx - 1] += area[:, grid.nx]
        area[grid.ny - 1, :] += area[grid.ny, :]
        area = area[:grid.ny, :grid.nx]

        if horizontal[layer]:
            count = numpy.bincount(grid.rows(positions), minlength=grid.ny)[:, None]
            lost_tracks = area / widths[None, :]
        else:
            count = numpy.bincount(grid.columns(positions), minlength=grid.nx)[None, :]
            lost_tracks = area / heights[:, None]
        capacity[index] = numpy.maximum(count - lost_tracks, 0)

        # The SRAM obstruction covers the pins as well. Each signal pin gives
        # back one track to the wire that ends on it, or a gcell on the macro
        # edge would show pin access as demand with no capacity.
        if pins[layer]:
            centers = numpy.array(pins[layer])
            rows = grid.rows((centers[:, 1] + centers[:, 3]) // 2)
            columns = grid.columns((centers[:, 0] + centers[:, 2]) // 2)
            numpy.add.at(capacity[index], (rows, columns), 1)
    return capacity


# =============================================================================
# Drawing
# =============================================================================

def short_name(name):
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".") if part != "u_macro"]
    return ".".join(parts)


def draw_map(canvas, grid, worst_class, outlines):
    margin = canvas.margin
    x = grid.x0 + (numpy.arange(canvas.nx) + 0.5) * canvas.pitch
    y = grid.y0 + (canvas.ny - numpy.arange(canvas.ny) - 0.5) * canvas.pitch
    columns = grid.columns(numpy.clip(x, grid.x0, grid.x1 - 1).astype(numpy.int64))
    rows = grid.rows(numpy.clip(y, grid.y0, grid.y1 - 1).astype(numpy.int64))
    colors = numpy.array([color for _, color in CLASSES], dtype=numpy.float32)
    canvas.pixels[margin:margin + canvas.ny, margin:margin + canvas.nx] = colors[worst_class[rows][:, columns]]

    # A gcell is about one and a half pixels wide, so the few gcells over
    # capacity are drawn three pixels wide to be seen.
    top = len(CLASSES) - 1
    for row, column in zip(*numpy.nonzero(worst_class == top)):
        x = int(round(canvas.column(grid.x0 + (column + 0.5) * grid.pitch)))
        y = int(round(canvas.row(grid.y0 + (row + 0.5) * grid.pitch)))
        canvas.fill((x - 1, y - 1, x + 1, y + 1), CLASSES[top][1])

    # SRAM outlines and names
    for name, box in outlines:
        bounds = canvas.rectangle(box)
        canvas.frame(bounds, SRAM_FRAME, thickness=2)
        label = short_name(name)
        width = bounds[2] - bounds[0] - 6
        center_x = (bounds[0] + bounds[2]) / 2
        if picture.text_width(label, 1.0) <= width:
            canvas.text(label, (center_x, bounds[1] + 10), 1.0)
        else:
            along = picture.text_width(label, 1.0)
            canvas.text(label, (center_x, bounds[1] + 6 + along / 2), 1.0, vertical=True)
    canvas.frame((margin - 1, margin - 1, margin + canvas.nx, margin + canvas.ny), picture.OUTLINE)


def draw_legend(canvas, title, rows, notes):
    scale = 1.5
    left = canvas.margin
    width = canvas.pixels.shape[1] - 2 * left
    characters = int(width / (picture.ADVANCE * scale))
    y = canvas.legend_top + 4
    for line in textwrap.wrap(title, characters):
        canvas.text(line, (left + picture.text_width(line, scale) / 2, y + 6), scale)
        y += 16

    # Color scale
    y += 6
    items = CLASSES + [("SRAM", None)]
    step = width // len(items)
    for index, (label, color) in enumerate(items):
        x = left + index * step
        swatch = (x, y, x + 22, y + 11)
        if color:
            canvas.fill(swatch, color)
            canvas.frame(swatch, (200, 200, 200))
        else:
            canvas.frame(swatch, SRAM_FRAME, thickness=2)
        canvas.text(label, (x + 28 + picture.text_width(label, scale) / 2, y + 6), scale)
    y += 24

    # Layer table
    for line in rows:
        canvas.text(line, (left + picture.text_width(line, scale) / 2, y + 6), scale)
        y += 16
    y += 6
    for line in textwrap.wrap(" ".join(notes), characters):
        canvas.text(line, (left + picture.text_width(line, scale) / 2, y + 6), scale)
        y += 16
    canvas.pixels = canvas.pixels[:y + 6]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Congestion map of the global route guides of a placed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("guide_file", metavar="GUIDE")
    parser.add_argument("image", metavar="PNG")
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", default_platform))
    parser.add_argument("--gcell", type=int, default=GCELL, help="gcell size of the router in DEF units")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()
    if arguments.width < 300:
        fail(f"a picture {arguments.width} pixels wide has no room for the legend")

    source = arguments.platform
    try:
        technology = read_technology(os.path.join(arguments.platform, "lef", TECH_LEF))
        macros = read_macros(sorted(glob.glob(os.path.join(arguments.platform, "lef", "fakeram*.lef"))))
        source = arguments.def_file
        design = picture.read_def(arguments.def_file)
        tracks, vias, specials = read_def_wiring(arguments.def_file)
        source = arguments.guide_file
        units = design["units"]
        grid = Grid(design["die"], arguments.gcell)
        horizontal = {layer: technology[layer]["direction"] == "HORIZONTAL" for layer in ROUTING_LAYERS}
        wires, nets, guides, pin_guides = read_guides(arguments.guide_file, grid, horizontal)
        blockers = special_shapes(specials, vias, arguments.def_file)
        srams, pins, outlines = sram_shapes(design, macros)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot read {source}: not a text file")
    except SystemExit as stop:
        # The DEF reader of the placement picture stops with its own message.
        fail(str(stop.code).replace("PLACEMENT IMAGE FAIL: ", ""))
    except Fault as fault:
        fail(str(fault))
    for layer in ROUTING_LAYERS:
        blockers[layer] += srams[layer]

    # Demand over capacity
    demand = guide_demand(wires, grid, horizontal)
    try:
        capacity = free_tracks(grid, tracks, horizontal, technology, blockers, pins, units)
    except Fault as fault:
        fail(str(fault))
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(demand > 0, demand / capacity, 0.0)
    worst = ratio.max(axis=0)
    worst_class = sum((worst > limit).astype(numpy.int64) for limit in LIMITS)

    # Per layer figures
    cells = grid.nx * grid.ny
    figures = []
    for index, layer in enumerate(ROUTING_LAYERS):
        open_cells = capacity[index] >= 1
        figures.append({
            "layer": layer,
            "direction": "horizontal" if horizontal[layer] else "vertical",
            "over_85": int((ratio[index] > LIMITS[2]).sum()),
            "over_100": int((ratio[index] > LIMITS[3]).sum()),
            "max": float(ratio[index].max()),
            "median": float(numpy.median(capacity[index][open_cells])) if open_cells.any() else 0.0,
            "wires": int(demand[index].sum()),
        })

    canvas = picture.Canvas(design["die"], arguments.width, margin=8, legend=400)
    draw_map(canvas, grid, worst_class, outlines)
    title = (f"{design['name']}, {os.path.basename(arguments.def_file)} with {os.path.basename(arguments.guide_file)}:"
             f" global route guide demand over free tracks, worst layer of M2 to M7 in each gcell")
    rows = [f"{'layer':<6}{'direction':<11}{'free tracks':>11}    {'over 85%':>15}    {'over 100%':>15}"
            f"    {'max':>5}"]
    for entry in figures:
        rows.append(f"{entry['layer']:<6}{entry['direction']:<11}{entry['median']:>11.1f}"
                    f"    {100 * entry['over_85'] / cells:>7.3f}% {entry['over_85']:>6,}"
                    f"    {100 * entry['over_100'] / cells:>7.3f}% {entry['over_100']:>6,}"
                    f"    {entry['max']:>5.2f}")
    gcell_um = arguments.gcell / units
    notes = [
        f"The die holds {grid.nx} x {grid.ny} gcells of {gcell_um:.2f} um ({cells:,}), the shares are of all of them,"
        f" and free tracks is the median over the gcells where a layer has at least one.",
        "Demand is the number of nets whose guides run along the layer through the gcell. Guides of one gcell"
        " (vias and pin access) and M1 are not counted.",
        "Free tracks are the tracks of the layer in the gcell, less the length that lies within a half width and"
        " the spacing of the SRAM obstructions and of the power straps, rails and vias. Each SRAM signal pin"
        " adds one track for the wire that ends on it.",
    ]
    draw_legend(canvas, title, rows, notes)
    try:
        colors = picture.write_png(arguments.image, canvas.pixels)
    except OSError as error:
        fail(f"cannot write {error.filename}: {error.strerror}")

    print(f"DEF            {arguments.def_file}")
    print(f"guides         {arguments.guide_file}")
    print(f"gcells         {grid.nx} x {grid.ny} of {arguments.gcell} dbu")
    print(f"nets           {nets:>9,}")
    print(f"guide boxes    {guides:>9,}  {len(wires):,} wires, {pin_guides:,} on M1")
    for entry in figures:
        print(f"layer {entry['layer']} gcells_over_85 {entry['over_85']} gcells_over_100 {entry['over_100']}"
              f" max_ratio {entry['max']:.2f}")
    print(f"picture        {arguments.image}  {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]},"
          f" {colors} colors, {os.path.getsize(arguments.image):,} bytes")
    print(f"time           {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
