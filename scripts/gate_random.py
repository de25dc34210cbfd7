#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_random.py : top-level bench on a netlist from random starts
# -----------------------------------------------------------------------------
"""Usage: gate_random.py --netlist NETLIST [--mutation FILE] [--tests TEST...]
                      [--bench DIR] [--out DIR]

Runs the reset tests of the top-level testbench on a gate-level netlist, with
every register and memory of the design starting from random two-state values.
--tests runs the named tests instead, each at seed 1, and --bench takes the
bench files from another folder, such as a patched copy's tb.
Exit status 1 on any miss, and on any input or run that fails.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
BENCH_NAMES = ("gse_tb_monitor.sv", "gse_tb.sv")
RUNS = (("core_reset", 1), ("cfg_reset", 2), ("both_reset", 3))
PERIOD_NS = 1.25
RUN_SECONDS = 900


class Miss(Exception):
    pass


# =============================================================================
# Mutation of a netlist pin, for the bad case
# =============================================================================

def apply_mutation(netlist_path, mutation_path, out_dir):
    """Copy of the netlist with each listed instance pin tied to a constant."""
    with open(netlist_path) as handle:
        text = handle.read()
    with open(mutation_path) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for row in rows:
        if len(row) != 3:
            raise Miss(f"cannot parse mutation line '{' '.join(row)}'")
        instance, pin, value = row
        pattern = re.compile(r"(" + re.escape(instance) + r"\s*\((?:[^;])*?\." + pin + r"\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
        if count != 1:
            raise Miss(f"no pin {pin} of instance {instance} in {netlist_path}")
    mutated = os.path.join(out_dir, "mutated.v")
    with open(mutated, "w") as handle:
        handle.write(text)
    return mutated


# =============================================================================
# Runs
# =============================================================================

def run_test(file_list, test, seed, out_dir):
    log_path = os.path.join(out_dir, f"{test}_{seed}.log")
    command = [scan_shift.SIMULATOR, "netlist", file_list, "gse_tb", str(seed), "random",
               f"+test={test}", f"+seed={seed}", f"+period_ns={PERIOD_NS}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS,
                                    cwd=ROOT)
    except subprocess.TimeoutExpired:
        return f"timed out after {RUN_SECONDS} s, see {log_path}"
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0:
        return f"simulator exit status {result.returncode}, see {log_path}"
    if not verdicts:
        return f"no BENCH line in {log_path}"
    if verdicts[-1].strip() != "BENCH PASS":
        errors = [line for line in lines if line.startswith("ERROR")][:3]
        return f"{verdicts[-1].strip()}, see {log_path}: " + " | ".join(errors)
    return None


def main():
    parser = argparse.ArgumentParser(description="Gate-level reset runs from random starts")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mutation", help="instance pins to tie, one 'INSTANCE PIN VALUE' a line")
    parser.add_argument("--tests", nargs="+", help="tests to run at seed 1 instead of the reset tests")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb"), help="folder of the bench files")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "gate_random"))
    args = parser.parse_args()

    runs = tuple((test, 1) for test in args.tests) if args.tests else RUNS
    bench_files = [os.path.join(os.path.abspath(args.bench), name) for name in BENCH_NAMES]
    misses = []
    try:
        os.makedirs(args.out, exist_ok=True)
        netlist_path = os.path.abspath(args.netlist)
        if args.mutation:
            netlist_path = apply_mutation(netlist_path, args.mutation, args.out)
        netlist = scan_shift.Netlist(netlist_path)
        models = scan_shift.write_models(netlist, args.out)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(models + [netlist_path] + bench_files) + "\n")
        with ThreadPoolExecutor(max_workers=len(runs)) as pool:
            results = list(pool.map(lambda run: run_test(file_list, run[0], run[1], args.out), runs))
        for (test, seed), miss in zip(runs, results):
            print(f"{test:<12} seed {seed}  {'pass' if miss is None else 'FAIL'}")
            if miss:
                misses.append(f"{test} seed {seed}: {miss}")
    except (Miss, scan_shift.Miss) as miss:
        misses.append(str(miss))
    except OSError as error:
        misses.append(f"cannot run: {error}")

    for miss in misses:
        print(f"MISS {miss}")
    print("GATE RANDOM FAIL" if misses else "GATE RANDOM PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
