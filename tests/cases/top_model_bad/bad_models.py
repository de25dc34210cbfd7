#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_models.py : faulty copies of a gse timing model
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ARC_PIN = "qry_ready"
ARC_SHIFT_PS = 15.0
MISSING_PIN = "res_last"


def fail(message):
    print(f"BAD MODELS FAIL: {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def pin_span(text, name):
    match = re.search(rf'^[ \t]*pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if not match:
        fail(f"no pin {name} in the model")
    return match.start(), group_end(text, match.start())


def shifted_arc(text, shift):
    """The pin with every delay of its late clock-to-output arc moved by shift."""
    start, end = pin_span(text, ARC_PIN)
    pin = text[start:end]
    for match in re.finditer(r"^[ \t]*timing\(\)\s*\{", pin, re.M):
        group = pin[match.start():group_end(pin, match.start())]
        # The early arc is the group with an sdf_cond.
        if "timing_type : rising_edge;" not in group or "sdf_cond" in group:
            continue
        changed = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)(\))",
                         lambda table: table.group(1) + re.sub(
                             r"-?[0-9]+(?:\.[0-9]+)?",
                             lambda number: f"{float(number.group(0)) + shift:.2f}",
                             table.group(2)) + table.group(3),
                         group)
        if changed == group:
            fail(f"no delay tables in the late arc of {ARC_PIN}")
        pin = pin.replace(group, changed, 1)
        return text[:start] + pin + text[end:]
    fail(f"no late clock-to-output arc on {ARC_PIN}")


def without_pin(text):
    start, end = pin_span(text, MISSING_PIN)
    line_start = text.rindex("\n", 0, start) + 1
    return text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of a timing model.")
    parser.add_argument("model", help="timing model (Liberty) to copy")
    parser.add_argument("out", help="folder for the copies, one subfolder a fault")
    args = parser.parse_args()

    try:
        text = open(args.model).read()
    except OSError as error:
        fail(f"missing file {args.model}: {error}")
    name = os.path.basename(args.model)
    for fault, copy in (("arc", shifted_arc(text, ARC_SHIFT_PS)), ("pin", without_pin(text))):
        os.makedirs(os.path.join(args.out, fault), exist_ok=True)
        with open(os.path.join(args.out, fault, name), "w") as handle:
            handle.write(copy)
    print(f"bad_models: {ARC_PIN} late arc {ARC_SHIFT_PS:+.0f} ps in arc/{name}, {MISSING_PIN} left out of pin/{name}")


if __name__ == "__main__":
    main()
