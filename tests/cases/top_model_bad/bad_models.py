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
UNTIMED_PIN = "qry_ready"
THROUGH_FROM = "qry_valid"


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


def with_through_arc(text):
    """The pin with a combinational arc from an input, which no path of the block has."""
    start, end = pin_span(text, ARC_PIN)
    match = re.search(r"^[ \t]*timing\(\)\s*\{", text[start:end], re.M)
    if not match:
        fail(f"no timing group on {ARC_PIN}")
    group_start = start + match.start()
    group = text[group_start:group_end(text, group_start)]
    arc = re.sub(r'related_pin : "[^"]+";', f'related_pin : "{THROUGH_FROM}";', group, count=1)
    arc = re.sub(r"timing_type : \w+;", "timing_type : combinational;", arc, count=1)
    arc = re.sub(r'^\s*sdf_cond : "[^"]*";\n', "", arc, flags=re.M)
    if arc == group:
        fail(f"cannot turn the first arc of {ARC_PIN} into a combinational one")
    return text[:group_start] + arc + "\n" + text[group_start:]


def without_plain_arrivals(figures):
    """Figures in which one output was timed with derates only."""
    lines = figures.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(f"arrival plain {UNTIMED_PIN} ")]
    if len(kept) == len(lines):
        fail(f"no arrival of {UNTIMED_PIN} without derates in the figures")
    return "".join(kept)


def write(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing file {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of a timing model.")
    parser.add_argument("model", help="timing model (Liberty) to copy")
    parser.add_argument("out", help="folder for the copies, one subfolder a fault")
    parser.add_argument("--writer", help="the same model as the views session wrote it")
    parser.add_argument("--figures", help="figures of the views session for that model")
    args = parser.parse_args()

    text = read(args.model)
    name = os.path.basename(args.model)
    write(os.path.join(args.out, "arc"), name, shifted_arc(text, ARC_SHIFT_PS))
    write(os.path.join(args.out, "pin"), name, without_pin(text))
    print(f"bad_models: {ARC_PIN} late arc {ARC_SHIFT_PS:+.0f} ps in arc/{name}, {MISSING_PIN} left out of pin/{name}")

    # Inputs of the post-step that puts the derates into the model
    if args.writer or args.figures:
        if not (args.writer and args.figures):
            fail("--writer and --figures go together")
        writer = read(args.writer)
        writer_name = os.path.basename(args.writer)
        figures_name = os.path.basename(args.figures)
        write(os.path.join(args.out, "plain"), figures_name, without_plain_arrivals(read(args.figures)))
        write(os.path.join(args.out, "through"), writer_name, with_through_arc(writer))
        write(os.path.join(args.out, "unused"), writer_name, without_pin(writer))
        print(f"bad_models: {UNTIMED_PIN} timed with derates only in plain/{figures_name}, "
              f"arc from {THROUGH_FROM} to {ARC_PIN} in through/{writer_name}, "
              f"{MISSING_PIN} left out of unused/{writer_name}")


if __name__ == "__main__":
    main()
