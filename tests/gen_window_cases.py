#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_window_cases.py : graph and runs of the rate window's bench
# ----------------------------------------------------------------------------
#
# The graph has 3,000 nodes with random vectors, and every layer-0 list holds
# 32 distinct IDs and no empty entry, so that each expansion offers many
# candidates and the heap is never empty once the search runs. The runs set
# MAX_EXPANSIONS so that the last non-void extraction is issued while the
# first offers after it are already waiting, with the window open (limit80,
# ef64) or about to open (limit49, whose window would open after it closes).
# Each run folder holds the files of tests/cases/README.rst and
# expected_window.hex, the offers in each query's rate window from the model.

import argparse
import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gse_model  # noqa: E402
import gen_cases  # noqa: E402

GENERATOR = "tests/gen_window_cases.py"
GRAPH = "window"
NODES = 3000
SEED = 47
ENTRY = 1234

#          EF  K   MAX_EXPANSIONS  queries  seed
RUNS = {
    "limit80": (32, 10, 80, 6, 51),
    "limit49": (32, 10, 49, 6, 53),
    "ef64": (64, 10, 300, 3, 57),
}


def build_memory(rng):
    vectors = rng.integers(-128, 128, size=(NODES, 64))
    words = {}
    for node in range(NODES):
        vector = [int(value) for value in vectors[node]]
        words[2 * node] = gse_model.bytes_beat(vector[:32])
        words[2 * node + 1] = gse_model.bytes_beat(vector[32:])
        others = [n for n in range(NODES) if n != node]
        ids = [int(n) for n in rng.choice(others, size=gse_model.LIST_IDS, replace=False)]
        address = gen_cases.list_base(0) * 32 + 4 * node
        for beat in range(gse_model.LIST_BEATS):
            word = 0
            for slot in range(8):
                word |= ids[8 * beat + slot] << (32 * slot)
            words[address + beat] = word
    return vectors, words


def main():
    parser = argparse.ArgumentParser(description="Write the graph and runs of the rate window's bench.")
    parser.parse_args()
    command = "python3 " + GENERATOR
    gen_cases.GENERATOR = GENERATOR

    rng = numpy.random.default_rng(SEED)
    vectors, words = build_memory(rng)
    graph_dir = os.path.join(gen_cases.CASES, GRAPH)
    os.makedirs(graph_dir, exist_ok=True)
    gen_cases.write_memory(os.path.join(graph_dir, "memory.hex"), words, command)

    for run_name, (ef, k, limit, count, seed) in RUNS.items():
        registers = dict(gse_model.REGISTER_RESET)
        registers.update({
            "EF": ef, "K": k, "MAX_EXPANSIONS": limit, "ENTRY_ID": ENTRY,
            "MAX_LAYER": 0, "VECTOR_BASE": gen_cases.VECTOR_BASE,
            **{f"LIST_BASE_{layer}": gen_cases.list_base(layer) for layer in range(8)},
        })
        query_rng = numpy.random.default_rng(seed)
        picks = query_rng.integers(0, NODES, size=count)
        noise = query_rng.normal(0.0, 8.0, size=(count, 64))
        queries = numpy.clip(numpy.rint(vectors[picks] + noise), -128, 127)
        queries = queries.astype(numpy.int64).tolist()

        memory = gse_model.MemoryImage(words)
        engine, outcomes = gse_model.run_case(memory, registers, queries)
        assert memory.unwritten_reads == 0, f"{run_name}: reads outside the image"
        run_dir = os.path.join(graph_dir, run_name)
        gen_cases.write_run(run_dir, registers, queries, engine, outcomes, command)
        gen_cases.write_values(os.path.join(run_dir, "expected_window.hex"),
                               "Per query: offers in the rate window", command,
                               gse_model.window_file(outcomes), 8)
        print(f"{GRAPH}/{run_name}: {count} queries, "
              f"window offers {gse_model.window_file(outcomes)}, "
              f"candidates {[outcome.candidates for outcome in outcomes]}")


if __name__ == "__main__":
    main()
