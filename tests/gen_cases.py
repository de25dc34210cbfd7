#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : graphs, queries and expected outcomes of the runs
# ----------------------------------------------------------------------------

import argparse
import heapq
import math
import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gse_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tests/gen_cases.py"

# ============================================================================
# Memory layout
# ============================================================================

VECTOR_BASE = 0
MAX_NODES = 4096


def list_base(layer):
    return 0x800 * (layer + 1)


# ============================================================================
# Graphs
# ============================================================================

GRAPHS = {
    #          nodes  clusters  spread  layers  seed
    "small": (400,    20,       20,     3,      13),
    "large": (3000,   150,      25,     4,      25),
    "wide":  (4000,   4000,     0,      3,      31),
}

UPPER_NEIGHBORS = 16
LAYER0_NEIGHBORS = 32
BUILD_EF = 100


class Graph:
    def __init__(self, vectors, levels, layers, entry):
        self.vectors = vectors
        self.levels = levels
        self.layers = layers
        self.entry = entry

    @property
    def top(self):
        return len(self.layers) - 1


def clustered_vectors(rng, count, clusters, spread):
    centers = rng.normal(0.0, 45.0, size=(clusters, 64))
    members = rng.integers(0, clusters, size=count)
    points = centers[members] + rng.normal(0.0, spread, size=(count, 64))
    return numpy.clip(numpy.rint(points), -128, 127).astype(numpy.int64)


def squared_distances(vectors):
    norms = (vectors * vectors).sum(axis=1)
    return norms[:, None] + norms[None, :] - 2 * (vectors @ vectors.T)


def select_neighbors(distances, candidates, limit):
    """Neighbor heuristic with the pruned candidates kept to fill the list."""
    kept = []
    pruned = []
    for distance, node in candidates:
        if len(kept) >= limit:
            break
        if all(distances[node, other] >= distance for other in kept):
            kept.append(node)
        else:
            pruned.append(node)
    return kept + pruned[:limit - len(kept)]


def search_layer(distances, layer, target, entries, ef):
    row = distances[target]
    visited = set(entries)
    frontier = [(int(row[node]), node) for node in entries]
    heapq.heapify(frontier)
    nearest = [(-key, -node) for key, node in frontier]
    heapq.heapify(nearest)
    while len(nearest) > ef:
        heapq.heappop(nearest)

    while frontier:
        distance, node = heapq.heappop(frontier)
        if (distance, node) > (-nearest[0][0], -nearest[0][1]):
            break
        for neighbor in layer[node]:
            if neighbor in visited:
                continue
            visited.add(neighbor)
            key = (int(row[neighbor]), neighbor)
            if len(nearest) < ef or key < (-nearest[0][0], -nearest[0][1]):
                heapq.heappush(frontier, key)
                heapq.heappush(nearest, (-key[0], -key[1]))
                if len(nearest) > ef:
                    heapq.heappop(nearest)

    return sorted((-distance, -node) for distance, node in nearest)


def build_graph(name):
    count, clusters, spread, layer_count, seed = GRAPHS[name]
    assert count <= MAX_NODES
    rng = numpy.random.default_rng(seed)

    # Levels by the exponential rule
    scale = 1.0 / math.log(UPPER_NEIGHBORS)
    uniform = 1.0 - rng.random(count)
    levels = [int(-math.log(value) * scale) for value in uniform]
    assert max(levels) + 1 == layer_count, f"{name}: seed gives {max(levels) + 1} layers"

    vectors = clustered_vectors(rng, count, clusters, spread)
    distances = squared_distances(vectors)

    layers = [dict() for _ in range(layer_count)]
    entry = None
    for node in range(count):
        level = levels[node]
        for layer in range(level + 1):
            layers[layer][node] = []
        if entry is None:
            entry = node
            continue

        # Greedy descent above the node's level
        entries = [entry]
        for layer in range(levels[entry], level, -1):
            entries = [search_layer(distances, layers[layer], node, entries, 1)[0][1]]

        # Connect at each of the node's layers
        for layer in range(min(level, levels[entry]), -1, -1):
            limit = LAYER0_NEIGHBORS if layer == 0 else UPPER_NEIGHBORS
            found = search_layer(distances, layers[layer], node, entries, BUILD_EF)
            chosen = select_neighbors(distances, found, limit)
            layers[layer][node] = list(chosen)
            for neighbor in chosen:
                links = layers[layer][neighbor]
                if len(links) < limit:
                    links.append(node)
                    continue
                pool = sorted((int(distances[neighbor, other]), other)
                              for other in links + [node])
                layers[layer][neighbor] = select_neighbors(distances, pool, limit)
            entries = [node for _, node in found]

        if level > levels[entry]:
            entry = node

    return Graph(vectors, levels, layers, entry)


def memory_words(graph, layer_base=list_base):
    words = {}
    vectors = graph.vectors.items() if isinstance(graph.vectors, dict) else enumerate(graph.vectors)
    for node, vector in vectors:
        address = (VECTOR_BASE << 5) + 2 * node
        words[address] = gse_model.bytes_beat(vector[:32].tolist())
        words[address + 1] = gse_model.bytes_beat(vector[32:].tolist())

    for layer, lists in enumerate(graph.layers):
        for node, neighbors in lists.items():
            padded = neighbors + [gse_model.EMPTY_ID] * (32 - len(neighbors))
            address = (layer_base(layer) << 5) + 4 * node
            for beat in range(4):
                word = 0
                for slot in range(8):
                    word |= padded[8 * beat + slot] << (32 * slot)
                words[address + beat] = word
    return words


# ============================================================================
# Runs
# ============================================================================

# Register values per run, over the graph's own entry, top layer and bases.
# Queries are drawn from a pool and, where a rule is named, the pool is ranked
# by that rule before the first `count` are taken.
RUNS = {
    "small": {
        "basic":   dict(count=6, pool_seed=101, EF=32, K=10, MAX_EXPANSIONS=48),
        "ef1":     dict(count=6, pool_seed=102, EF=1, K=1, MAX_EXPANSIONS=48),
        "ef255":   dict(count=4, pool_seed=103, EF=255, K=16, MAX_EXPANSIONS=64),
        "ip":      dict(count=6, pool_seed=104, CONTROL=1, EF=32, K=16, MAX_EXPANSIONS=48),
        "k16":     dict(count=6, pool_seed=105, EF=32, K=16, MAX_EXPANSIONS=48),
        "short":   dict(count=4, pool_seed=106, EF=16, K=8, MAX_EXPANSIONS=24),
        "layer0":  dict(count=4, pool_seed=107, EF=24, K=10, MAX_EXPANSIONS=40,
                        MAX_LAYER=0, ENTRY_ID=0),
        "clamp":   dict(count=3, pool_seed=108, EF=0, K=0, MAX_EXPANSIONS=0),
        "k31":     dict(count=3, pool_seed=109, EF=20, K=31, MAX_EXPANSIONS=32),
        "burst":   dict(count=40, pool_seed=110, EF=8, K=4, MAX_EXPANSIONS=4),
        "drain":   dict(count=2, pool_seed=111, EF=255, K=16, MAX_EXPANSIONS=1023),
        "ties":    dict(count=2, pool_seed=112, CONTROL=1, EF=255, K=16, MAX_EXPANSIONS=1023,
                        zero_from=(0, 1)),
    },
    "large": {
        "revisit":  dict(count=3, pool_seed=201, EF=64, K=10, MAX_EXPANSIONS=300,
                         rule="revisit", pool=24),
        "workload": dict(count=6, pool_seed=202, EF=64, K=10, MAX_EXPANSIONS=200,
                         rule="workload", pool=40),
    },
    # Unclustered vectors keep the lists of neighbors apart, so an expansion
    # finds about 24 new neighbors of 32 near the entry. The count falls to
    # about 12 by expansion 48, where the rate window opens, as the search
    # closes in on the query.
    "wide": {
        "workload": dict(count=6, pool_seed=301, EF=64, K=10, MAX_EXPANSIONS=96,
                         rule="workload", pool=30),
    },
}


def query_pool(graph, seed, size, spread, zero_from=()):
    rng = numpy.random.default_rng(seed)
    picks = rng.integers(0, len(graph.vectors), size=size)
    noise = rng.normal(0.0, spread, size=(size, 64))
    queries = numpy.clip(numpy.rint(graph.vectors[picks] + noise), -128, 127)

    # Zeroed dimensions make many inner products equal, so that most keys are
    # ordered by ID alone. A query of zeros ties every candidate.
    for index, first in enumerate(zero_from):
        queries[index, first:] = 0
    return queries.astype(numpy.int64).tolist()


def run_registers(graph, spec):
    registers = {
        "CONTROL": 0,
        "ENTRY_ID": graph.entry,
        "MAX_LAYER": graph.top,
        "VECTOR_BASE": VECTOR_BASE,
        **{f"LIST_BASE_{layer}": list_base(layer) for layer in range(8)},
    }
    for name in gse_model.REGISTER_NAMES:
        if name in spec:
            registers[name] = spec[name]
    return registers


def result_revisits(outcome):
    held = {gse_model.key_id(key) for key in outcome.results}
    return sorted(held.intersection(outcome.revisited_ids))


def choose_queries(memory, registers, spec, pool):
    rule = spec.get("rule")
    if rule is None:
        return pool[:spec["count"]]

    scored = []
    for index, query in enumerate(pool):
        _, (outcome,) = gse_model.run_case(memory, registers, [query])
        if rule == "revisit":
            score = len(result_revisits(outcome))
        else:
            score = outcome.candidates / max(outcome.expansions, 1)
        scored.append((-score, index))
    scored.sort()
    return [pool[index] for _, index in scored[:spec["count"]]]


class Timeline:
    """Rough cycle count of one search at the mean memory latency.

    Requests leave one a cycle, list IDs are looked up one a cycle, the arrays
    take 2 cycles a candidate in token order, and response beats share one port.
    """

    LATENCY = 120

    def __init__(self, start):
        self.request_busy = set()
        self.port_busy = set()
        self.lookup_free = start
        self.array_free = start

    @staticmethod
    def claim(busy, time):
        while time in busy:
            time += 1
        busy.add(time)
        return time

    def request(self, time, beats):
        issue = self.claim(self.request_busy, time)
        arrival = issue + self.LATENCY
        for _ in range(beats):
            arrival = self.claim(self.port_busy, arrival)
        return arrival

    def evaluate(self, time):
        arrival = self.request(time, 2)
        done = max(self.array_free, arrival + 2)
        self.array_free = done + 2
        return done

    def expansion(self, time, length, new):
        arrival = self.request(time + 3, 4)
        done = time
        chosen = {(index + 1) * length // new - 1 for index in range(new)} if new else set()
        for index in range(length):
            lookup = max(self.lookup_free, arrival)
            self.lookup_free = lookup + 1
            done = max(done, lookup + 2)
            if index in chosen:
                done = max(done, self.evaluate(lookup + 2))
        return done


def estimate_cycles(outcome, k):
    timeline = Timeline(10)
    time = 10

    # Upper-layer walk
    if outcome.upper_lists:
        time = timeline.evaluate(time)
        for length in outcome.upper_lists:
            arrival = timeline.request(time + 3, 4)
            time = arrival
            for _ in range(length):
                time = max(time, timeline.evaluate(arrival + 2))

    # Layer 0 with the expansion ring
    ends = {-1: timeline.evaluate(time + 2)}
    extractions = [ends[-1] + 3 + 2 * index for index in range(gse_model.DEPTH)]
    for index, entry in enumerate(outcome.expansion_log):
        start = extractions[index]
        if entry is None:
            done = start + 4
        else:
            done = timeline.expansion(start, *entry)
        ends[index] = max(ends[index - 1], done)
        extractions.append(max(ends[index] + 3, extractions[-1] + 2))

    return extractions[-1] + k + 4


# ============================================================================
# Files
# ============================================================================

def header(title, command):
    return [f"// {title}",
            f"// Generated by {GENERATOR} ({command}), do not edit"]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_values(path, title, command, values, digits):
    lines = header(title, command)
    lines += [f"{value:0{digits}x}" for value in values]
    write_lines(path, lines)


def write_memory(path, words, command):
    lines = header("Memory image, 256-bit words by unit address", command)
    expected = None
    for address in sorted(words):
        if address != expected:
            lines.append(f"@{address:x}")
        lines.append(f"{words[address]:064x}")
        expected = address + 1
    write_lines(path, lines)


def write_run(run_dir, registers, queries, engine, outcomes, command):
    os.makedirs(run_dir, exist_ok=True)
    params = [len(queries)] + [registers[name] for name in gse_model.REGISTER_NAMES]
    write_values(os.path.join(run_dir, "params.hex"),
                 "Query count, then CONTROL to LIST_BASE_7", command, params, 8)

    beats = []
    for query in queries:
        beats += [gse_model.bytes_beat(query[:32]), gse_model.bytes_beat(query[32:])]
    write_values(os.path.join(run_dir, "queries.hex"),
                 "Query beats, beat 0 then beat 1", command, beats, 64)

    titles = {
        "expected_results.hex": "Result beats, res_last then res_data",
        "expected_vector_requests.hex": "Vector requests in order",
        "expected_list_requests.hex": "List requests in order",
        "expected_counts.hex": "Result beats, vector and list requests, "
                               "EXPANSIONS, CANDIDATES, QUERIES_DONE",
        "expected_query_counts.hex": "Per query: result beats, vector and list requests",
    }
    for name, (values, digits) in gse_model.expected_files(engine, outcomes).items():
        write_values(os.path.join(run_dir, name), titles[name], command, values, digits)


# ============================================================================
# Main
# ============================================================================

def generate(graph_name, command):
    graph = build_graph(graph_name)
    words = memory_words(graph)
    graph_dir = os.path.join(CASES, graph_name)
    os.makedirs(graph_dir, exist_ok=True)
    write_memory(os.path.join(graph_dir, "memory.hex"), words, command)

    sizes = [len(neighbors) for neighbors in graph.layers[0].values()]
    print(f"{graph_name}: {len(graph.vectors)} nodes, {graph.top + 1} layers, "
          f"entry {graph.entry}, layer-0 list length mean {numpy.mean(sizes):.1f} "
          f"max {max(sizes)}, {len(words)} words")

    summary = []
    for run_name, spec in RUNS[graph_name].items():
        memory = gse_model.MemoryImage(words)
        registers = run_registers(graph, spec)
        pool = query_pool(graph, spec["pool_seed"], spec.get("pool", spec["count"]),
                          spec.get("spread", 8.0), spec.get("zero_from", ()))
        queries = choose_queries(memory, registers, spec, pool)

        memory = gse_model.MemoryImage(words)
        engine, outcomes = gse_model.run_case(memory, registers, queries)
        assert memory.unwritten_reads == 0, f"{run_name}: reads outside the image"
        for outcome in outcomes:
            held = [gse_model.key_id(key) for key in outcome.results]
            assert len(held) == len(set(held)), f"{run_name}: repeated result ID"

        if spec.get("rule") == "revisit":
            for index, outcome in enumerate(outcomes):
                assert result_revisits(outcome), f"{run_name}: query {index} has no revisit"

        write_run(os.path.join(graph_dir, run_name), registers, queries,
                  engine, outcomes, command)

        settings = gse_model.SearchSettings(registers)
        cycles = sum(estimate_cycles(outcome, settings.k) for outcome in outcomes)
        mean_new = engine.candidates / max(engine.expansions, 1)
        revisits = sum(outcome.revisits for outcome in outcomes)
        summary.append((f"{graph_name}/{run_name}", len(queries), engine.expansions,
                        engine.candidates, engine.vector_fetches, engine.list_fetches,
                        mean_new, revisits, cycles))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the graphs and runs of tests/cases.")
    parser.add_argument("graphs", nargs="*", default=list(GRAPHS), help="graphs to write")
    arguments = parser.parse_args()
    command = "python3 " + " ".join([GENERATOR] + arguments.graphs)

    print(f"{'run':16} {'queries':>7} {'expansions':>10} {'candidates':>10} "
          f"{'vectors':>8} {'lists':>6} {'mean N':>6} {'revisits':>8} {'cycles':>8}")
    for graph_name in arguments.graphs:
        for row in generate(graph_name, command):
            print(f"{row[0]:16} {row[1]:7d} {row[2]:10d} {row[3]:10d} {row[4]:8d} "
                  f"{row[5]:6d} {row[6]:6.1f} {row[7]:8d} {row[8]:8d}")


if __name__ == "__main__":
    main()
