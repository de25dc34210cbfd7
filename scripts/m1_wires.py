#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# m1_wires.py : router's own M1 wires in a routed DEF
# -----------------------------------------------------------------------------
"""Lists every signal net whose routing draws on M1 beyond its V1 cuts.

The cells' pins are M1, and the deck wants each V0 under a pin to sit in an
M1 exactly as wide as the pin (V0.M1.AUX.3). A wire or patch of the router on
M1 can widen or cross a pin's arm over its V0, which the router cannot see,
since V0 lies inside the cells. The route stage routes from M2 up, so a
routed layout must hold none.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
MODIFIER = re.compile(r"^(?:\s*(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b)+")
LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)")


def fail(message):
    print(f"M1 WIRES FAIL: {message}")
    sys.exit(1)


# =============================================================================
# DEF nets
# =============================================================================

def net_statements(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    inside = False
    seen_nets = False
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", text):
                    inside = True
                    seen_nets = True
                continue
            if text.startswith("END NETS"):
                inside = False
                continue
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                yield number, " ".join(statement)
                statement = []
    if not seen_nets:
        fail(f"{path} has no NETS section")
    if inside or statement:
        fail(f"{path} ends inside its NETS section")


def m1_pieces(statement):
    pieces = []
    for part in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b)", statement):
        match = LAYER.match(part.strip())
        if not match or match.group(1) != "M1":
            continue
        body = MODIFIER.sub("", match.group(2))
        points = POINT.findall(body)
        if not points:
            raise ValueError(f"unparsed M1 route '{part.strip()}'")
        rest = POINT.sub("", body, count=1).strip().rstrip(";").strip()
        if rest.startswith("RECT"):
            pieces.append(("patch", part.strip()))
        elif len(points) >= 2:
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if (x0, y0) != (x1, y1):
                pieces.append(("wire", part.strip()))
        elif re.match(r"^[A-Za-z]\w*$", rest):
            continue
        else:
            raise ValueError(f"unparsed M1 route '{part.strip()}'")
    return pieces


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--list", type=int, default=10, help="nets to print")
    options = parser.parse_args()

    nets = 0
    found = []
    for number, statement in net_statements(options.def_file):
        nets += 1
        name = statement.split()[1] if statement.startswith("-") else None
        if name is None:
            fail(f"{options.def_file}:{number}: cannot parse net statement")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        try:
            pieces = m1_pieces(statement)
        except ValueError as error:
            fail(f"{options.def_file}:{number}: {error}")
        if pieces:
            found.append((name, pieces))
    if nets == 0:
        fail(f"{options.def_file} lists no nets")

    wires = sum(1 for _, pieces in found for kind, _ in pieces if kind == "wire")
    patches = sum(1 for _, pieces in found for kind, _ in pieces if kind == "patch")
    for name, pieces in found[:options.list]:
        for kind, text in pieces:
            print(f"  {name}: {kind} {text}")
    if found:
        fail(f"{len(found)} of {nets} nets draw on M1 ({wires} wires, {patches} patches)")
    print(f"M1 WIRES PASS: none of {nets} nets draws on M1 beyond its V1 cuts")


if __name__ == "__main__":
    main()
