#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_case.py : writes the bad layouts of the spare check
# -----------------------------------------------------------------------------
"""Writes layout.def and start.def of this folder. Cluster 1 lacks its XOR2
spare and has a NAND2 output wired, a register stands far from every
cluster, and start.def holds one spare at another place."""

import os

PLAN = [("NAND2x1", 4), ("NOR2x1", 4), ("INVx1", 3), ("BUFx2", 2), ("XOR2x1", 1), ("XNOR2x1", 1),
        ("AOI22x1", 2), ("OAI22x1", 1), ("AO22x1", 2), ("DFFHQNx1", 1), ("SDFHx1", 1),
        ("TIEHIx1", 1), ("TIELOx1", 1)]
INPUTS = {"NAND2x1": "A B", "NOR2x1": "A B", "INVx1": "A", "BUFx2": "A", "XOR2x1": "A B",
          "XNOR2x1": "A B", "AOI22x1": "A1 A2 B1 B2", "OAI22x1": "A1 A2 B1 B2", "AO22x1": "A1 A2 B1 B2",
          "DFFHQNx1": "D CLK", "SDFHx1": "D SE SI CLK", "TIEHIx1": "", "TIELOx1": ""}


def write(path, moved):
    components, nets = [], {}
    for cluster, (x0, y0) in enumerate([(10000, 10000), (60000, 10000)]):
        tie_net = f"spare_c{cluster:02d}_tie_net"
        x = x0
        for name, count in PLAN:
            if cluster == 1 and name == "XOR2x1":
                continue
            for index in range(1, count + 1):
                label = f"spare_c{cluster:02d}_{name.lower()}_{index}"
                place_x = x + 1080 if moved and label == "spare_c00_nand2x1_1" else x
                components.append(f"- {label} {name}_ASAP7_75t_L + FIRM ( {place_x} {y0} ) N ;")
                for pin in INPUTS[name].split():
                    nets.setdefault(tie_net, []).append((label, pin))
                x += 1080
        components.append(f"- spare_c{cluster:02d}_tie TIELOx1_ASAP7_75t_L + FIRM ( {x} {y0} ) N ;")
        nets.setdefault(tie_net, []).append((f"spare_c{cluster:02d}_tie", "L"))
    nets["n1"] = [("spare_c01_nand2x1_1", "Y"), ("u_ctrl.state_reg", "D")]
    components.append("- u_ctrl.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 90000 ) N ;")
    components.append("- u_heap.entry_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 11000 ) N ;")
    components.append("- logic_far NAND2x1_ASAP7_75t_R + PLACED ( 190000 95000 ) N ;")
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN gse ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += ["    " + line for line in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


here = os.path.dirname(os.path.abspath(__file__))
write(os.path.join(here, "layout.def"), moved=False)
write(os.path.join(here, "start.def"), moved=True)
with open(os.path.join(here, "floorplan_area.txt"), "w") as handle:
    handle.write("cell_area_um2       5000.0\nmacro_area_um2      5000.0\n"
                 "core_width_um       200.0\ncore_height_um      100.0\nutilization_pct       50.00\n")
