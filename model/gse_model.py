# ----------------------------------------------------------------------------
# gse_model.py : transaction-level model of the search engine
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import os
import sys

# ============================================================================
# Constants
# ============================================================================

DEPTH = 24
EMPTY_ID = 0xFFFFFFFF
ADDRESS_MASK = (1 << 37) - 1
IP_OFFSET = 0x800000

VECTOR_BEATS = 2
LIST_BEATS = 4
LIST_IDS = 32
STAGING_SLOTS = 256
LIST_SLOTS = 16

VISITED_BANKS = 4
VISITED_SETS = 256

REGISTER_NAMES = (
    "CONTROL", "EF", "K", "MAX_EXPANSIONS", "ENTRY_ID", "MAX_LAYER",
    "VECTOR_BASE",
    "LIST_BASE_0", "LIST_BASE_1", "LIST_BASE_2", "LIST_BASE_3",
    "LIST_BASE_4", "LIST_BASE_5", "LIST_BASE_6", "LIST_BASE_7",
)

REGISTER_RESET = {
    "CONTROL": 0, "EF": 32, "K": 10, "MAX_EXPANSIONS": 128,
    "ENTRY_ID": 0, "MAX_LAYER": 0, "VECTOR_BASE": 0,
    **{f"LIST_BASE_{layer}": 0 for layer in range(8)},
}


# ============================================================================
# Keys, distances and words
# ============================================================================

def make_key(distance, node):
    return (distance << 32) | node


def key_distance(key):
    return key >> 32


def key_id(key):
    return key & 0xFFFFFFFF


def beat_bytes(word):
    return [value - 256 if value > 127 else value
            for value in word.to_bytes(32, "little")]


def bytes_beat(values):
    return int.from_bytes(bytes(value & 0xFF for value in values), "little")


def distance_l2(query, vector):
    return sum((q - v) * (q - v) for q, v in zip(query, vector))


def distance_ip(query, vector):
    return IP_OFFSET - sum(q * v for q, v in zip(query, vector))


def request_word(tag, beats, address):
    return (tag << 39) | ((beats - 1) << 37) | (address & ADDRESS_MASK)


def result_beat(seq, key, last):
    return (int(last) << 64) | ((seq & 0xFF) << 56) | key


# ============================================================================
# Registers
# ============================================================================

class SearchSettings:
    """Register values as a search latches them, with the clamps applied."""

    def __init__(self, registers):
        values = dict(REGISTER_RESET)
        values.update(registers)
        self.metric = values["CONTROL"] & 1
        self.ef = (values["EF"] & 0xFF) or 1
        self.k = min((values["K"] & 0x1F) or 1, 16)
        self.max_expansions = (values["MAX_EXPANSIONS"] & 0x3FF) or 1
        self.entry_id = values["ENTRY_ID"] & 0xFFFFFFFF
        self.max_layer = values["MAX_LAYER"] & 0x7
        self.vector_base = values["VECTOR_BASE"] & 0xFFFFFFFF
        self.list_base = [values[f"LIST_BASE_{layer}"] & 0xFFFFFFFF
                          for layer in range(8)]

    def vector_address(self, node):
        return ((self.vector_base << 5) + 2 * node) & ADDRESS_MASK

    def list_address(self, layer, node):
        return ((self.list_base[layer] << 5) + 4 * node) & ADDRESS_MASK


# ============================================================================
# Visited table
# ============================================================================

def visited_index(node):
    return ((node & 0x3FF)
            ^ ((node >> 10) & 0x3FF)
            ^ ((node >> 20) & 0x3FF)
            ^ ((node >> 30) & 0x3))


class VisitedTable:
    """Four banks of 256 sets, two ways a set, one age bit naming the older way."""

    def __init__(self):
        self.clear()

    def clear(self):
        entries = VISITED_BANKS * VISITED_SETS
        self.ways = [[None, None] for _ in range(entries)]
        self.age = [0] * entries
        self.evictions = 0

    @staticmethod
    def location(node):
        index = visited_index(node)
        bank = index & 0x3
        row = index >> 2
        return bank * VISITED_SETS + row, node >> 10

    def lookup_insert(self, node):
        """Return True when the node is found, else insert it and return False."""
        entry, tag = self.location(node)
        ways = self.ways[entry]
        if tag in ways:
            return True

        if ways[0] is None:
            way = 0
        elif ways[1] is None:
            way = 1
        else:
            way = self.age[entry]
            self.evictions += 1
        ways[way] = tag
        self.age[entry] = 1 - way
        return False


# ============================================================================
# Candidate heap and result list
# ============================================================================

class CandidateHeap:
    """Bounded set of unexpanded keys, smallest out first."""

    def __init__(self, capacity):
        self.capacity = capacity
        self.keys = []

    def __len__(self):
        return len(self.keys)

    def offer(self, key):
        if len(self.keys) < self.capacity:
            bisect.insort(self.keys, key)
        elif key < self.keys[-1]:
            self.keys.pop()
            bisect.insort(self.keys, key)

    def extract(self):
        return self.keys.pop(0) if self.keys else None


class ResultList:
    """The K smallest keys offered, one per ID."""

    def __init__(self, k):
        self.k = k
        self.keys = []

    def offer(self, key):
        node = key_id(key)
        if any(key_id(held) == node for held in self.keys):
            return
        if len(self.keys) < self.k:
            bisect.insort(self.keys, key)
        elif key < self.keys[-1]:
            self.keys.pop()
            bisect.insort(self.keys, key)


# ============================================================================
# Memory image
# ============================================================================

class MemoryImage:
    """256-bit words by unit address. Words never written read as zero."""

    def __init__(self, words=None):
        self.words = dict(words or {})
        self.vector_cache = {}
        self.unwritten_reads = 0

    def read(self, address):
        word = self.words.get(address)
        if word is None:
            self.unwritten_reads += 1
            return 0
        return word

    def vector(self, address):
        vector = self.vector_cache.get(address)
        if vector is None:
            beat0 = self.read(address)
            beat1 = self.read((address + 1) & ADDRESS_MASK)
            vector = tuple(beat_bytes(beat0) + beat_bytes(beat1))
            self.vector_cache[address] = vector
        return vector

    def neighbor_list(self, address):
        nodes = []
        for beat in range(LIST_BEATS):
            word = self.read((address + beat) & ADDRESS_MASK)
            nodes.extend((word >> (32 * slot)) & 0xFFFFFFFF for slot in range(8))
        return nodes


# ============================================================================
# Engine
# ============================================================================

class SearchOutcome:
    def __init__(self, seq):
        self.seq = seq
        self.results = []
        self.vector_requests = []
        self.list_requests = []
        self.expansions = 0
        self.candidates = 0
        self.upper_lists = []
        self.expansion_log = []
        self.offered = collections.Counter()
        self.first_offer = {}
        self.evictions = 0
        self.window_candidates = 0

    @property
    def new_per_expansion(self):
        return [entry[1] for entry in self.expansion_log if entry is not None]

    @property
    def revisits(self):
        return sum(count - 1 for count in self.offered.values() if count > 1)

    @property
    def revisited_ids(self):
        return sorted(node for node, count in self.offered.items() if count > 1)

    def result_beats(self):
        return [result_beat(self.seq, key, index == len(self.results) - 1)
                for index, key in enumerate(self.results)]


class Engine:
    """Searches in query order from a core reset, with the engine's counters."""

    def __init__(self, memory, registers):
        self.memory = memory
        self.registers = dict(registers)
        self.visited = VisitedTable()
        self.queries_done = 0
        self.expansions = 0
        self.candidates = 0
        self.vector_fetches = 0
        self.list_fetches = 0

    def counters(self):
        return {
            "QUERIES_DONE": self.queries_done,
            "EXPANSIONS": self.expansions,
            "CANDIDATES": self.candidates,
            "VECTOR_FETCHES": self.vector_fetches,
            "LIST_FETCHES": self.list_fetches,
        }

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------

    def fetch_vector(self, node):
        address = self.settings.vector_address(node)
        slot = self.vector_fetches % STAGING_SLOTS
        self.outcome.vector_requests.append(request_word(slot, VECTOR_BEATS, address))
        self.vector_fetches += 1
        vector = self.memory.vector(address)
        if self.settings.metric:
            distance = distance_ip(self.query, vector)
        else:
            distance = distance_l2(self.query, vector)
        return make_key(distance, node)

    def fetch_list(self, layer, node):
        address = self.settings.list_address(layer, node)
        slot = self.list_fetches % LIST_SLOTS
        self.outcome.list_requests.append(request_word(0x100 | slot, LIST_BEATS, address))
        self.list_fetches += 1
        return [entry for entry in self.memory.neighbor_list(address) if entry != EMPTY_ID]

    # ------------------------------------------------------------------------
    # Search
    # ------------------------------------------------------------------------

    def search(self, query):
        self.settings = SearchSettings(self.registers)
        self.query = list(query)
        self.outcome = SearchOutcome(self.queries_done & 0xFF)
        self.visited.clear()

        start = self.upper_walk()
        self.layer_zero(start)

        self.outcome.evictions = self.visited.evictions
        self.queries_done += 1
        return self.outcome

    def upper_walk(self):
        settings = self.settings
        current = settings.entry_id
        if settings.max_layer == 0:
            return current

        current_key = self.fetch_vector(current)
        for layer in range(settings.max_layer, 0, -1):
            while True:
                neighbors = self.fetch_list(layer, current)
                keys = [self.fetch_vector(node) for node in neighbors]
                self.outcome.upper_lists.append(len(neighbors))
                if not keys or min(keys) >= current_key:
                    break
                current_key = min(keys)
                current = key_id(current_key)
        return current

    def offer(self, node):
        key = self.fetch_vector(node)
        self.heap.offer(key)
        self.result_list.offer(key)
        self.outcome.offered[node] += 1
        self.outcome.first_offer.setdefault(node, self.nonvoid)
        self.outcome.candidates += 1
        self.candidates += 1

    def extract(self):
        """One extraction. Returns the node to expand, or None when void."""
        if self.nonvoid >= self.settings.max_expansions:
            key = None
        else:
            key = self.heap.extract()

        index = self.extractions
        self.extractions += 1
        if key is None:
            self.void_run += 1
            return None

        self.last_nonvoid = index
        self.void_run = 0
        self.nonvoid += 1
        self.outcome.expansions += 1
        self.expansions += 1
        return key_id(key)

    def layer_zero(self, start):
        settings = self.settings
        self.heap = CandidateHeap(settings.ef)
        self.result_list = ResultList(settings.k)
        self.nonvoid = 0
        self.void_run = 0
        self.extractions = 0
        self.last_nonvoid = -1

        # Start node as expansion -1
        if not self.visited.lookup_insert(start):
            self.offer(start)
        ring = collections.deque(self.extract() for _ in range(DEPTH))

        # Expansions in order, one extraction after each
        while self.void_run < DEPTH:
            node = ring.popleft()
            entry = None
            if node is not None:
                neighbors = self.fetch_list(0, node)
                new = 0
                for neighbor in neighbors:
                    if not self.visited.lookup_insert(neighbor):
                        self.offer(neighbor)
                        new += 1
                entry = (len(neighbors), new)
            self.outcome.expansion_log.append(entry)
            ring.append(self.extract())

        assert all(node is None for node in ring)
        self.outcome.results = list(self.result_list.keys)

        # Rate window (specification, section 8): extraction j stands directly
        # after the last offer of expansion j - DEPTH, so the window from the
        # first offer of expansion 2 * DEPTH to the last non-void extraction
        # holds the offers of expansions 2 * DEPTH to that extraction - DEPTH.
        last = self.last_nonvoid - DEPTH
        self.outcome.window_candidates = sum(
            entry[1] for j, entry in enumerate(self.outcome.expansion_log)
            if entry is not None and 2 * DEPTH <= j <= last)


def run_case(memory, registers, queries):
    """All searches of one run from a core reset. Returns (engine, outcomes)."""
    engine = Engine(memory, registers)
    outcomes = [engine.search(query) for query in queries]
    return engine, outcomes


# ============================================================================
# Case files
# ============================================================================

def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                lines.append(text)
    return lines


def load_memory(path):
    words = {}
    address = 0
    for text in read_hex_lines(path):
        if text.startswith("@"):
            address = int(text[1:], 16)
            continue
        words[address] = int(text, 16)
        address += 1
    return MemoryImage(words)


def load_params(path):
    values = [int(text, 16) for text in read_hex_lines(path)]
    registers = dict(zip(REGISTER_NAMES, values[1:]))
    return values[0], registers


def load_queries(path):
    beats = [int(text, 16) for text in read_hex_lines(path)]
    return [beat_bytes(beats[index]) + beat_bytes(beats[index + 1])
            for index in range(0, len(beats), 2)]


def expected_files(engine, outcomes):
    """Contents of the expected_* files of a run, as lists of integers."""
    results = [beat for outcome in outcomes for beat in outcome.result_beats()]
    vectors = [word for outcome in outcomes for word in outcome.vector_requests]
    lists = [word for outcome in outcomes for word in outcome.list_requests]
    counts = [len(results), len(vectors), len(lists),
              engine.expansions, engine.candidates, engine.queries_done]
    query_counts = []
    for outcome in outcomes:
        query_counts += [len(outcome.results), len(outcome.vector_requests),
                         len(outcome.list_requests)]
    return {
        "expected_results.hex": (results, 17),
        "expected_vector_requests.hex": (vectors, 12),
        "expected_list_requests.hex": (lists, 12),
        "expected_counts.hex": (counts, 8),
        "expected_query_counts.hex": (query_counts, 8),
    }


def window_file(outcomes):
    """Contents of a run's expected_window.hex: per query, the offers in its
    rate window."""
    return [outcome.window_candidates for outcome in outcomes]


def check_run(run_dir):
    """Recompute a run from its inputs and compare with its expected files."""
    graph_dir = os.path.dirname(os.path.normpath(run_dir))
    memory = load_memory(os.path.join(graph_dir, "memory.hex"))
    count, registers = load_params(os.path.join(run_dir, "params.hex"))
    queries = load_queries(os.path.join(run_dir, "queries.hex"))
    if len(queries) != count:
        return [f"params.hex gives {count} queries, queries.hex holds {len(queries)}"]

    engine, outcomes = run_case(memory, registers, queries)
    errors = []
    for name, (values, _) in expected_files(engine, outcomes).items():
        path = os.path.join(run_dir, name)
        recorded = [int(text, 16) for text in read_hex_lines(path)]
        if recorded != values:
            errors.append(f"{name}: {len(recorded)} lines recorded, "
                          f"{len(values)} computed, contents differ")
    # Only the runs of the rate window's own bench carry this file.
    path = os.path.join(run_dir, "expected_window.hex")
    if os.path.exists(path):
        recorded = [int(text, 16) for text in read_hex_lines(path)]
        if recorded != window_file(outcomes):
            errors.append("expected_window.hex: contents differ")
    return errors


def print_summary(run_dir):
    graph_dir = os.path.dirname(os.path.normpath(run_dir))
    memory = load_memory(os.path.join(graph_dir, "memory.hex"))
    _, registers = load_params(os.path.join(run_dir, "params.hex"))
    queries = load_queries(os.path.join(run_dir, "queries.hex"))
    engine, outcomes = run_case(memory, registers, queries)

    print(f"{run_dir}")
    print(f"{'seq':>4} {'results':>7} {'vectors':>7} {'lists':>5} {'expansions':>10} "
          f"{'candidates':>10} {'mean N':>6} {'revisits':>8}")
    for outcome in outcomes:
        new = outcome.new_per_expansion
        mean_new = sum(new) / len(new) if new else 0.0
        print(f"{outcome.seq:4d} {len(outcome.results):7d} {len(outcome.vector_requests):7d} "
              f"{len(outcome.list_requests):5d} {outcome.expansions:10d} "
              f"{outcome.candidates:10d} {mean_new:6.2f} {outcome.revisits:8d}")
    print(" ".join(f"{name} {value}" for name, value in engine.counters().items()))


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Recompute case runs and compare them with their expected files.")
    parser.add_argument("runs", nargs="+", help="run folders (tests/cases/GRAPH/RUN)")
    parser.add_argument("--summary", action="store_true",
                        help="print the figures of every query instead")
    arguments = parser.parse_args(argv)

    if arguments.summary:
        for run_dir in arguments.runs:
            print_summary(run_dir)
        return 0

    failed = 0
    for run_dir in arguments.runs:
        errors = check_run(run_dir)
        for error in errors:
            print(f"{run_dir}: {error}")
        print(f"{run_dir}: {'FAIL' if errors else 'PASS'}")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
