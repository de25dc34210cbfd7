#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_report.py : cells, nets and layers that a metal fix changed
# -----------------------------------------------------------------------------
"""Usage: metal_report.py --start DEF --fixed DEF --touched FILE [--out FILE]

Compares the layout of a metal fix with the layout it started from: every
component (fill and taps included) must keep its master, place and
orientation, and the nets whose wiring differs are listed with the layers of
their new wiring. Nets rerouted beyond those the fix touched are counted too.
Exit status 1 when a component differs or a layout can't be read.
"""

import argparse
import re
import sys

STATEMENT_SECTIONS = ("COMPONENTS", "NETS")


def read_sections(path):
    sections = {name: {} for name in STATEMENT_SECTIONS}
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if words and words[0] in STATEMENT_SECTIONS and len(words) > 1 and words[-1] == ";":
                section = words[0]
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    text = statement.strip()
                    statement = ""
                    if text.startswith("- "):
                        sections[section][text.split()[1].replace("\\", "")] = text
    if not sections["COMPONENTS"] or not sections["NETS"]:
        raise SystemExit(f"METAL REPORT FAIL: no components or nets in {path}")
    return sections


def layers(text):
    """Metal layers of a net's wiring, and the vias placed on it."""
    metals = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text))
    vias = set(re.findall(r"\)\s+([A-Za-z]\w*)\b", text)) - {"NEW", "ROUTED", "USE", "SIGNAL", "CLOCK", "RECT"}
    return metals | {f"via {name}" for name in vias}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the fix changed, one a line")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    start = read_sections(arguments.start)
    fixed = read_sections(arguments.fixed)
    with open(arguments.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    lines = []
    components = set(start["COMPONENTS"]) | set(fixed["COMPONENTS"])
    moved = sorted(name for name in components
                   if start["COMPONENTS"].get(name) != fixed["COMPONENTS"].get(name))
    lines.append(f"components {len(fixed['COMPONENTS'])}, {len(moved)} differ from the start layout")

    changed = sorted(name for name in set(start["NETS"]) | set(fixed["NETS"])
                     if start["NETS"].get(name) != fixed["NETS"].get(name))
    beyond = [name for name in changed if name not in touched]
    lines.append(f"nets {len(fixed['NETS'])}, wiring changed on {len(changed)}: "
                 f"{len(changed) - len(beyond)} that the fix touched and {len(beyond)} rerouted beside them")
    used = set()
    for name in changed:
        text = fixed["NETS"].get(name, "")
        net_layers = layers(text)
        used.update(net_layers)
        metals = sorted(layer for layer in net_layers if not layer.startswith("via "))
        mark = "" if name in touched else "  (beside)"
        lines.append(f"  {name:<40} {' '.join(metals)}{mark}")
    lines.append("metal layers of the changed wiring: "
                 + " ".join(sorted(layer for layer in used if not layer.startswith("via "))))
    lines.append("vias of the changed wiring: "
                 + " ".join(sorted(layer[4:] for layer in used if layer.startswith("via "))))
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if moved:
        print(f"METAL REPORT FAIL: {len(moved)} components differ, first {moved[0]}")
        sys.exit(1)
    print("METAL REPORT PASS")


if __name__ == "__main__":
    main()
