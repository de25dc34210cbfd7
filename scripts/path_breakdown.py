#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_breakdown.py : clock, cell and wire shares of timing paths
# -----------------------------------------------------------------------------
"""Usage: path_breakdown.py REPORT [--compare REPORT]

Reads the full clock-expanded path reports of scripts/path_breakdown.tcl and
splits each path's slack into the launch and capture clock latency, the cell
and wire delay of the data path, a port's external delay, and the
uncertainty, reconvergence credit and library time. The clock column is the
capture latency less the launch latency, with the reconvergence credit. A port's launch or
capture latency is that of the register its budget refers to. With --compare, each path of the second report is given
beside the first one's, with the differences. Exit status 1 when a report
holds no path, a path lacks a section, or a line cannot be read.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "YS", "YC"}
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                  r"library setup time|library hold time|clock source latency|"
                  r"input external delay|output external delay|"
                  r"clock \S+ \((rise|fall) edge\))\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(message):
    print(f"PATH BREAKDOWN FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Reports
# =============================================================================

def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = []
    blocks = re.split(r"^path ", text, flags=re.M)[1:]
    if not blocks:
        fail(f"{path}: no path")
    for block in blocks:
        lines = block.splitlines()
        start, end = lines[0].split()
        figures = parse_path(path, start, end, lines[1:])
        paths.append(figures if figures else {"start": start, "end": end, "absent": True})
    return paths


def parse_path(report, start, end, lines):
    name = f"{report}: {start} -> {end}"
    figures = {"start": start, "end": end, "cells": 0.0, "wires": 0.0, "external": 0.0}
    if any("no timed path" in line for line in lines):
        return None
    last_time = None
    stage = "launch"
    launch_edge = capture_edge = None
    for line in lines:
        text = line.strip()
        if "data arrival time" in text:
            if stage == "data":
                stage = "capture"
            continue
        if not text or set(text) == {"-"} or text.startswith(("Delay", "(", "Startpoint", "Endpoint", "Path ")) or \
                "data required time" in text or text.startswith("generated-by"):
            continue
        note = NOTE.match(line)
        if note:
            delay, time, what = float(note.group(1)), float(note.group(2)), note.group(3)
            if what.startswith("clock ") and what.endswith("edge)"):
                if stage == "launch":
                    launch_edge = time
                else:
                    capture_edge = time
            elif what == "clock uncertainty":
                figures["uncertainty"] = delay
            elif what == "clock reconvergence pessimism":
                figures["crpr"] = delay
            elif what.startswith("library"):
                figures["library"] = delay
            elif what == "input external delay" and stage == "launch":
                figures["launch"] = last_time - launch_edge
                figures["external"] = delay
                stage = "data"
            elif what == "output external delay" and stage == "capture":
                figures["capture"] = last_time - capture_edge
                figures["external"] = delay
            continue
        slack = SLACK.match(line)
        if slack:
            figures["slack"] = float(slack.group(1))
            continue
        point = LINE.match(line)
        if not point:
            fail(f"{name}: cannot read '{text}'")
        delay, time, pin = float(point.group(1)), float(point.group(2)), point.group(4)
        last_time = time
        if stage == "launch":
            if pin.startswith(start + "/"):
                figures["launch"] = time - launch_edge
                stage = "data"
            continue
        if stage == "data":
            if pin.rsplit("/", 1)[-1] in OUTPUT_PINS:
                figures["cells"] += delay
            else:
                figures["wires"] += delay
            continue
        if pin.rsplit("/", 1)[0] == end.rsplit("/", 1)[0]:
            figures["capture"] = time - capture_edge
    for key in ("launch", "capture", "slack", "uncertainty", "library"):
        if key not in figures:
            fail(f"{name}: no {key} in the report")
    figures.setdefault("crpr", 0.0)
    figures["clock"] = figures["capture"] - figures["launch"] + figures["crpr"]
    return figures


# =============================================================================
# Table
# =============================================================================

COLUMNS = ("slack", "launch", "capture", "crpr", "clock", "external", "cells", "wires", "library")


def row(figures):
    return "  ".join(f"{figures[key]:8.1f}" for key in COLUMNS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--compare")
    arguments = parser.parse_args()

    paths = read_report(arguments.report)
    other = {}
    if arguments.compare:
        other = {(p["start"], p["end"]): p for p in read_report(arguments.compare)}

    print("   " + "  ".join(f"{key:>8s}" for key in COLUMNS) + "  path")
    for figures in paths:
        if figures.get("absent"):
            print(f"   (no timed path)  {figures['start']} -> {figures['end']}")
            continue
        print(f"   {row(figures)}  {figures['start']} -> {figures['end']}")
        before = other.get((figures["start"], figures["end"]))
        if arguments.compare and (before is None or before.get("absent")):
            print("   (no such path in the second report)")
        elif before is not None:
            print(f"   {row(before)}  second report")
            difference = {key: figures[key] - before[key] for key in COLUMNS}
            print(f"   {row(difference)}  difference")


if __name__ == "__main__":
    main()
