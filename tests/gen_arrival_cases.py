#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_arrival_cases.py : graphs and runs that crowd the visited table
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
import gse_model  # noqa: E402

GENERATOR = "tests/gen_arrival_cases.py"
CASES = os.path.join(ROOT, "tests", "cases")

# ============================================================================
# Memory layout
# ============================================================================

# IDs stay below 2^15, so the layer-0 lists take 2^17 units and each layer
# gets its own 2^17-unit region above the vectors.
MAX_ID = 1 << 15
VECTOR_BASE = 0


def list_base(layer):
    return 0x1000 * (layer + 1)


# ============================================================================
# Graphs
# ============================================================================

# The HNSW graph is built as in gen_cases.py, and each node then gets an ID
# whose visited-table set is chosen. Nodes are ranked by a breadth-first walk
# of layer 0 from the entry, and every run of `group` consecutive ranks shares
# one set, so that the nodes of one neighborhood collide. The sets are taken
# in turn from `banks` with `sets` sets in each.
GRAPHS = {
    #            nodes clusters spread layers seed banks         sets group edits
    "collide": (1000,  50,      20,    3,     1,   (0, 1, 2, 3), 12,  3,    True),
    "bank0":   (1000,  50,      20,    3,     1,   (0,),         256, 2,    False),
}


def visited_index(node):
    return gse_model.visited_index(node)


def walk_order(graph):
    order = []
    seen = {graph.entry}
    queue = collections.deque([graph.entry])
    while queue:
        node = queue.popleft()
        order.append(node)
        for neighbor in graph.layers[0][node]:
            if neighbor not in seen:
                seen.add(neighbor)
                queue.append(neighbor)
    order += [node for node in range(len(graph.vectors)) if node not in seen]
    return order


def assign_ids(graph, banks, sets, group):
    targets = [(row << 2) | bank for row in range(sets) for bank in banks]
    used = collections.Counter()
    ids = {}
    for rank, node in enumerate(walk_order(graph)):
        target = targets[(rank // group) % len(targets)]
        high = used[target]
        used[target] += 1
        node_id = (high << 10) | (target ^ high)
        assert node_id < MAX_ID and visited_index(node_id) == target
        ids[node] = node_id
    return ids


# Layer-0 lists then get some edits: a repeat of an earlier entry, empty
# entries moved inside the list, the node's own ID, and a few lists that hold
# one ID many times. The model and the engine must agree on all of them.
def edit_lists(lists, rng):
    edited = {}
    for node, neighbors in lists.items():
        entries = list(neighbors)
        choice = rng.random()
        if choice < 0.20 and len(entries) >= 2:
            source = int(rng.integers(0, len(entries) - 1))
            position = int(rng.integers(source + 1, len(entries) + 1))
            entries.insert(position, entries[source])
        elif choice < 0.35:
            for _ in range(int(rng.integers(1, 6))):
                entries.insert(int(rng.integers(0, len(entries) + 1)), gse_model.EMPTY_ID)
        elif choice < 0.42:
            entries.insert(int(rng.integers(0, len(entries) + 1)), node)
        elif choice < 0.45 and entries:
            repeated = entries[int(rng.integers(0, len(entries)))]
            entries = [repeated] * 8 + entries + [repeated] * 8
        edited[node] = entries[:32]
    return edited


class ArrivalGraph:
    def __init__(self, vectors, layers, entry, top):
        self.vectors = vectors
        self.layers = layers
        self.entry = entry
        self.top = top


def build_graph(name):
    count, clusters, spread, layer_count, seed, banks, sets, group, edits = GRAPHS[name]
    gen_cases.GRAPHS[name] = (count, clusters, spread, layer_count, seed)
    graph = gen_cases.build_graph(name)
    ids = assign_ids(graph, banks, sets, group)

    layers = []
    for layer, lists in enumerate(graph.layers):
        renamed = {ids[node]: [ids[neighbor] for neighbor in neighbors]
                   for node, neighbors in lists.items()}
        if layer == 0 and edits:
            renamed = edit_lists(renamed, numpy.random.default_rng(seed + 1000))
        layers.append(renamed)
    vectors = {ids[node]: graph.vectors[node] for node in range(count)}
    return ArrivalGraph(vectors, layers, ids[graph.entry], graph.top)


def memory_words(graph):
    words = gen_cases.memory_words(graph, list_base)
    assert max(words) < 1 << 20
    return words


# ============================================================================
# Runs
# ============================================================================

RUNS = {
    "collide": {
        "evict":  dict(count=6, pool_seed=401, EF=64, K=16, MAX_EXPANSIONS=160),
        "reset":  dict(count=4, pool_seed=402, EF=32, K=10, MAX_EXPANSIONS=96),
    },
    "bank0": {
        "evict":  dict(count=6, pool_seed=411, EF=64, K=16, MAX_EXPANSIONS=160),
    },
}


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


def query_pool(graph, seed, size):
    rng = numpy.random.default_rng(seed)
    nodes = sorted(graph.vectors)
    picks = rng.integers(0, len(nodes), size=size)
    noise = rng.normal(0.0, 8.0, size=(size, 64))
    base = numpy.array([graph.vectors[nodes[pick]] for pick in picks])
    return numpy.clip(numpy.rint(base + noise), -128, 127).astype(numpy.int64).tolist()


# ============================================================================
# Table pressure
# ============================================================================

class TracedTable(gse_model.VisitedTable):
    """The model's table, with the interval in which each ID was held."""

    def clear(self):
        super().clear()
        self.time = 0
        self.found = []
        self.held = {}
        self.intervals = collections.defaultdict(list)

    def lookup_insert(self, node):
        entry, tag = self.location(node)
        old = list(self.ways[entry])
        found = super().lookup_insert(node)
        if not found:
            for tag_before in old:
                if tag_before is not None and tag_before not in self.ways[entry]:
                    evicted = self.node_of(entry, tag_before)
                    self.intervals[evicted].append((self.held.pop(evicted), self.time))
            self.held[node] = self.time
        self.found.append(found)
        self.time += 1
        return found

    @staticmethod
    def node_of(entry, tag):
        bank, row = divmod(entry, gse_model.VISITED_SETS)
        index = (row << 2) | bank
        low = index ^ (tag & 0x3FF) ^ ((tag >> 10) & 0x3FF) ^ ((tag >> 20) & 0x3)
        return (tag << 10) | low

    def was_held(self, node, time):
        if node in self.held and self.held[node] < time:
            return True
        return any(start < time <= end for start, end in self.intervals[node])


def pressure(memory, registers, queries):
    """Counts of list IDs that the table held at an earlier point of the
    search and had evicted by the ID's own lookup."""
    engine = gse_model.Engine(memory, registers)
    engine.visited = TracedTable()
    starts = []
    fetch_list = engine.fetch_list

    def traced_fetch(layer, node):
        entries = fetch_list(layer, node)
        if layer == 0:
            starts.append((engine.visited.time, entries))
        return entries

    engine.fetch_list = traced_fetch
    figures = collections.Counter()
    for query in queries:
        starts.clear()
        engine.search(query)
        table = engine.visited
        ends = [time for time, _ in starts]
        for index, (time, entries) in enumerate(starts):
            for offset, node in enumerate(entries):
                found = table.found[time + offset]
                figures["ids"] += 1
                figures["found"] += found
                if found:
                    continue
                if table.was_held(node, time):
                    figures["within_list"] += 1
                for window in (4, 24):
                    earlier = ends[max(index - window, 0)]
                    if table.was_held(node, earlier):
                        figures[f"window_{window}"] += 1
        figures["evictions"] += table.evictions
    return figures


# ============================================================================
# Files
# ============================================================================

def generate(graph_name, command):
    graph = build_graph(graph_name)
    words = memory_words(graph)
    graph_dir = os.path.join(CASES, graph_name)
    os.makedirs(graph_dir, exist_ok=True)
    gen_cases.write_memory(os.path.join(graph_dir, "memory.hex"), words, command)

    rows = []
    for run_name, spec in RUNS[graph_name].items():
        registers = run_registers(graph, spec)
        queries = query_pool(graph, spec["pool_seed"], spec["count"])
        memory = gse_model.MemoryImage(words)
        engine, outcomes = gse_model.run_case(memory, registers, queries)
        assert memory.unwritten_reads == 0, f"{run_name}: reads outside the image"
        for outcome in outcomes:
            held = [gse_model.key_id(key) for key in outcome.results]
            assert len(held) == len(set(held)), f"{run_name}: repeated result ID"
        gen_cases.write_run(os.path.join(graph_dir, run_name), registers, queries,
                            engine, outcomes, command)

        figures = pressure(gse_model.MemoryImage(words), registers, queries)
        revisits = sum(outcome.revisits for outcome in outcomes)
        rows.append((f"{graph_name}/{run_name}", len(queries), engine.expansions,
                     engine.candidates, revisits, figures))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the crowded-table graphs and runs of tests/cases.")
    parser.add_argument("graphs", nargs="*", default=list(GRAPHS), help="graphs to write")
    arguments = parser.parse_args()
    command = "python3 " + " ".join([GENERATOR] + arguments.graphs)
    gen_cases.GENERATOR = GENERATOR

    print(f"{'run':16} {'queries':>7} {'expansions':>10} {'candidates':>10} {'revisits':>8} "
          f"{'list ids':>8} {'found':>6} {'evictions':>9} {'in list':>7} {'4 back':>6} {'24 back':>7}")
    for graph_name in arguments.graphs:
        for name, queries, expansions, candidates, revisits, figures in generate(graph_name, command):
            print(f"{name:16} {queries:7d} {expansions:10d} {candidates:10d} {revisits:8d} "
                  f"{figures['ids']:8d} {figures['found']:6d} {figures['evictions']:9d} "
                  f"{figures['within_list']:7d} {figures['window_4']:6d} {figures['window_24']:7d}")


if __name__ == "__main__":
    main()
