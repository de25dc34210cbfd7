#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_pin_table.py : worst clock pin slews of a sign-off run
# -----------------------------------------------------------------------------
"""Lists the worst clock pins of sign-off's timing table, with net and driver.

Reads the register rows of sign-off's timing table for one mode and corner
(timing/MODE/CORNER/sta.tsv: pin, on a macro, tied, clocked, ideal, rise and
fall slew in ns) and the routed DEF for each pin's net and driver.
"""

import argparse
import re
import sys


def fail(message):
    print(f"CLOCK PIN TABLE FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Sign-off's table
# =============================================================================

def read_pins(path):
    pins = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "register":
                continue
            if len(fields) < 8:
                fail(f"{path}:{number}: cannot parse register row")
            try:
                slew = max(float(fields[6]), float(fields[7])) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: cannot parse slew")
            if fields[3] == "1" or fields[4] != "1":
                continue
            pins.append((slew, fields[1], fields[2] == "1"))
    if not pins:
        fail(f"{path} has no clocked register rows")
    return sorted(pins, reverse=True)


# =============================================================================
# Nets and drivers from the DEF
# =============================================================================

def def_names(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def nets_of(path, wanted):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    inside = False
    statement = []
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and (text.endswith(";") or text.startswith("+")):
                head = " ".join(statement).split(" + ")[0]
                statement = []
                name = head.split()[1]
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                for instance, pin in members:
                    if f"{instance}/{pin}" in wanted:
                        found[f"{instance}/{pin}"] = (name, members)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="sign-off's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    pins = read_pins(options.sta)
    registers = [pin for pin in pins if not pin[2]][:options.count]
    macros = [pin for pin in pins if pin[2]][:options.count]
    wanted = {def_names(name.rsplit("/", 1)[0]) + "/" + name.rsplit("/", 1)[1]: name
              for _, name, _ in registers + macros}
    found = nets_of(options.def_file, wanted)

    print(f"{'kind':<9} {'slew ps':>8}  {'pin':<46} {'net':<28} driver")
    for kind, rows in (("register", registers), ("SRAM", macros)):
        for slew, name, _ in rows:
            key = def_names(name.rsplit("/", 1)[0]) + "/" + name.rsplit("/", 1)[1]
            if key not in found:
                fail(f"pin {name} is on no net of {options.def_file}")
            net, members = found[key]
            drivers = [f"{instance}/{pin}" for instance, pin in members
                       if pin in ("Y", "GCLK", "L", "H") and instance != "PIN"]
            driver = drivers[0] if drivers else "port"
            print(f"{kind:<9} {slew:8.1f}  {name:<46} {net:<28} {driver}")
    over = sum(1 for slew, _, macro in pins if not macro and slew > 60.0)
    print(f"register clock pins over 60 ps: {over} of {sum(1 for pin in pins if not pin[2])}")


if __name__ == "__main__":
    main()
