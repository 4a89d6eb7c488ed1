#!/usr/bin/env python3
"""Reference model of the bin list merger at its ports.

Takes a case (passes of configuration, memory image, error responses and tile jobs) and
gives the expected triangle setup transfers of every job and the exact counter values.
"""

import argparse
import json
import sys

LEVELS = 8
SEQ_MASK = (1 << 24) - 1
ENTRY_MASK = (1 << 64) - 1
BLOCK_ENTRIES = 32
BLOCK_BEATS = 16
VERTEX_BLOCK_BEATS = 64
START_EMPTY = 0x3FFF
BANKS = 8
BANK_ROWS = 256

# vertex cache tags, 16 in the released block; each entry takes 8 rows of every bank
VCACHE_TAGS = 16
VCACHE_TAGS_MAX = BANK_ROWS // (VERTEX_BLOCK_BEATS // BANKS)

KIND_PRIMITIVE = 0
KIND_LINK = 1
KIND_END = 2
KIND_RESERVED = 3

# counter numbers, as in the register map
COUNT_TILES = 0
COUNT_PRIMITIVES = 1
COUNT_SEQ_ERRORS = 2
COUNT_LIST_ERRORS = 3
COUNT_CONFLICTS = 7

# primitives between tag lookup and vertex read, which keep their cache entry in use
IN_USE_LIMIT = 18

# misses after which the entry of an earlier primitive is free again, with triangle setup ready:
# each miss waits for the previous fill request to be issued, at most two fills are
# outstanding, and each fill takes 64 beats
FREE_AFTER_MISSES = 6

# a runaway LINK chain is a broken case, not a design fault
MAX_LIST_BLOCKS = 4096


class CaseError(Exception):
    pass


# field packing

def entry_primitive(seq_delta, vertices, handle, flags=0):
    v0, v1, v2 = vertices
    return ((seq_delta & SEQ_MASK) | (v0 & 63) << 24 | (v1 & 63) << 30 | (v2 & 63) << 36
            | (handle & 0xFFFF) << 42 | KIND_PRIMITIVE << 58 | (flags & 15) << 60)


def entry_link(next_block, filler=0):
    return (next_block & 0xFFFFFFFF) | (filler & 0x3FFFFFF) << 32 | KIND_LINK << 58


def entry_end(filler=0):
    return (filler & ((1 << 58) - 1)) | KIND_END << 58


def entry_reserved(filler=0):
    return (filler & ((1 << 58) - 1)) | KIND_RESERVED << 58


def job_word(tile_x, tile_y, starts, level0_empty=False):
    word = (tile_x & 127) | (tile_y & 127) << 7
    for level, start in enumerate(starts):
        word |= (start & 0x3FFF) << (14 + 14 * level)
    if level0_empty:
        word |= 1 << 126
    return word


def job_fields(word):
    starts = [(word >> (14 + 14 * level)) & 0x3FFF for level in range(LEVELS)]
    return word & 127, (word >> 7) & 127, starts, bool(word >> 126 & 1)


def tri_word(position=(0, 0, 0), seq=0, level=0, flags=0, tile_x=0, tile_y=0,
             end_of_tile=0, fill_error=0, list_error=0, seq_error=0, first_of_tile=0):
    word = position[0] | position[1] << 128 | position[2] << 256
    word |= (seq & SEQ_MASK) << 384 | (level & 7) << 408 | (flags & 15) << 411
    word |= (tile_x & 127) << 415 | (tile_y & 127) << 422
    word |= end_of_tile << 429 | fill_error << 430 | list_error << 431 | seq_error << 432
    word |= first_of_tile << 433
    return word


# memory

class Memory:
    """Beat-addressed image (byte address bits 39:4) with the beats that answer SLVERR."""

    def __init__(self):
        self.beats = {}
        self.errors = set()

    def copy(self):
        other = Memory()
        other.beats = dict(self.beats)
        other.errors = set(self.errors)
        return other

    def read(self, beat):
        if beat not in self.beats:
            raise CaseError("read of undefined beat 0x%09x" % beat)
        return self.beats[beat]


# lists

def read_list(memory, block):
    """Walk one list from its first block; return its primitives and its error flag."""
    primitives = []
    seq = 0
    for _ in range(MAX_LIST_BLOCKS):
        next_block = None
        for beat in range(BLOCK_BEATS):
            address = (block << 4) + beat
            if address in memory.errors:
                return primitives, True
            data = memory.read(address)
            for half in range(2):
                index = 2 * beat + half
                entry = data >> (64 * half) & ENTRY_MASK
                kind = entry >> 58 & 3
                if kind == KIND_PRIMITIVE:
                    # a block cannot end on a primitive: the entry becomes the list's END
                    if index == BLOCK_ENTRIES - 1:
                        return primitives, True
                    seq = (seq + (entry & SEQ_MASK)) & SEQ_MASK
                    primitives.append({
                        "seq": seq,
                        "vertices": (entry >> 24 & 63, entry >> 30 & 63, entry >> 36 & 63),
                        "handle": entry >> 42 & 0xFFFF,
                        "flags": entry >> 60 & 15,
                    })
                elif kind == KIND_LINK:
                    next_block = entry & 0xFFFFFFFF
                    break
                elif kind == KIND_END:
                    return primitives, False
                else:
                    return primitives, True
            if next_block is not None:
                break
        if next_block is None:
            raise CaseError("list block 0x%08x has neither LINK nor END" % block)
        block = next_block
    raise CaseError("list longer than %d blocks" % MAX_LIST_BLOCKS)


def merge(left, right):
    """Two-way merge node: smaller sequence number first, the left head on a tie."""
    out = []
    i = j = 0
    while i < len(left) and j < len(right):
        if left[i]["seq"] <= right[j]["seq"]:
            out.append(left[i])
            i += 1
        else:
            out.append(right[j])
            j += 1
    return out + left[i:] + right[j:]


def merge_tree(lists):
    leaves = [merge(lists[2 * i], lists[2 * i + 1]) for i in range(4)]
    middle = [merge(leaves[0], leaves[1]), merge(leaves[2], leaves[3])]
    return merge(middle[0], middle[1])


# vertex cache and banks

def conflict_cycles(vertices):
    """Conflict cycles of one primitive: the different indices in its fullest bank, less one."""
    indices = {}
    for vertex in vertices:
        indices.setdefault(vertex % BANKS, set()).add(vertex)
    return max(len(bank) for bank in indices.values()) - 1


def tag_count(text):
    """Argument type of --tags."""
    tags = int(text)
    if not VCACHE_TAGS <= tags <= VCACHE_TAGS_MAX:
        raise argparse.ArgumentTypeError("the vertex cache takes %d to %d tags, not %d"
                                         % (VCACHE_TAGS, VCACHE_TAGS_MAX, tags))
    return tags


class VertexCache:
    """Cache tags in lookup order: first in, first out over the entries.

    A miss takes the entry after the one the previous miss took. The block passes over an
    entry that is still in use, which depends on timing, so each miss also tells whether the
    entry it takes was certainly free. That holds for an entry not taken since the last flush,
    one last used in an earlier pass, and one whose last use is more than IN_USE_LIMIT lookups
    or at least FREE_AFTER_MISSES misses back, given triangle setup always ready.
    """

    def __init__(self, tags=VCACHE_TAGS):
        self.tags = tags
        self.pointer = 0
        self.lookups = 0
        self.misses = 0
        self.flush()

    def flush(self):
        self.handles = [None] * self.tags
        self.last_use = [None] * self.tags

    def new_pass(self):
        self.last_use = [None] * self.tags

    def lookup(self, handle, fill_error):
        """Returns (hit, exact) for one primitive."""
        exact = not fill_error
        self.lookups += 1
        if not fill_error and handle in self.handles:
            entry = self.handles.index(handle)
            self.last_use[entry] = (self.lookups, self.misses)
            return True, exact
        entry = self.pointer
        if self.last_use[entry] is not None:
            lookup, misses = self.last_use[entry]
            exact &= (self.lookups - lookup > IN_USE_LIMIT
                      or self.misses - misses >= FREE_AFTER_MISSES)
        self.misses += 1
        self.handles[entry] = None if fill_error else handle
        self.last_use[entry] = (self.lookups, self.misses)
        self.pointer = (entry + 1) % self.tags
        return False, exact


def run_cache(case, results, tags=VCACHE_TAGS):
    """Fills and hits of each pass, run from a core reset in pass order.

    A pass with "flush" starts with a configuration copy, and its "repeat" runs its jobs that
    many times. Each pass gives (fills, hits, exact); exact is False where the fill count
    depends on timing.
    """
    cache = VertexCache(tags)
    counts = []
    for case_pass, jobs in zip(case["passes"], results):
        if case_pass.get("flush"):
            cache.flush()
        cache.new_pass()
        fills = hits = 0
        exact = True
        for _ in range(case_pass.get("repeat", 1)):
            for _, _, lookups in jobs:
                for handle, fill_error in lookups:
                    hit, certain = cache.lookup(handle, fill_error)
                    hits += int(hit)
                    fills += int(not hit)
                    exact &= certain
        counts.append((fills, hits, exact))
    return counts


# tiles

def vertex_block_beat(vertex_base, handle):
    return ((vertex_base + handle) & ((1 << 30) - 1)) << 6


def run_tile(memory, config, job):
    """Expected transfers of one job, its exact counter increments and its cache lookups.

    Jobs leave in order, each closed by its END, and a job cut off by a core reset is sent
    again from its start, so the first transfer of a job is always the first of its tile.
    """
    tile_x, tile_y, starts, level0_empty = job_fields(job)
    lists = []
    list_errors = 0
    for level in range(LEVELS):
        empty = level0_empty if level == 0 else starts[level] == START_EMPTY
        if empty:
            lists.append([])
            continue
        block = (config["level_base"][level] + starts[level]) & 0xFFFFFFFF
        primitives, error = read_list(memory, block)
        for primitive in primitives:
            primitive["level"] = level
        lists.append(primitives)
        list_errors += int(error)

    transfers = []
    lookups = []
    seq_errors = 0
    conflicts = 0
    previous = None
    for primitive in merge_tree(lists):
        seq_error = int(previous is not None and primitive["seq"] <= previous)
        previous = primitive["seq"]
        seq_errors += seq_error
        base = vertex_block_beat(config["vertex_base"], primitive["handle"])
        fill_error = int(any(base + beat in memory.errors for beat in range(VERTEX_BLOCK_BEATS)))
        lookups.append((primitive["handle"], bool(fill_error)))
        conflicts += conflict_cycles(primitive["vertices"])
        if fill_error:
            position = (0, 0, 0)
        else:
            position = tuple(memory.read(base + vertex) for vertex in primitive["vertices"])
        transfers.append(tri_word(position, primitive["seq"], primitive["level"],
                                  primitive["flags"], tile_x, tile_y,
                                  fill_error=fill_error, seq_error=seq_error,
                                  first_of_tile=int(not transfers)))
    transfers.append(tri_word(tile_x=tile_x, tile_y=tile_y, end_of_tile=1,
                              list_error=int(list_errors > 0), first_of_tile=int(not transfers)))
    counts = {
        COUNT_TILES: 1,
        COUNT_PRIMITIVES: len(transfers) - 1,
        COUNT_SEQ_ERRORS: seq_errors,
        COUNT_LIST_ERRORS: list_errors,
        COUNT_CONFLICTS: conflicts,
    }
    return transfers, counts, lookups


def run_case(case):
    """Run every pass of a case in order.

    A pass may change the configuration, write memory and add error responses before its
    jobs run. The result holds, for each pass, the transfers, counts and cache lookups of
    each job.
    """
    memory = Memory()
    config = {"level_base": [0] * LEVELS, "vertex_base": 0}
    results = []
    for number, case_pass in enumerate(case["passes"]):
        if "config" in case_pass:
            config = {
                "level_base": [value & 0xFFFFFFFF for value in case_pass["config"]["level_base"]],
                "vertex_base": case_pass["config"]["vertex_base"] & ((1 << 30) - 1),
            }
        for beat, data in case_pass.get("memory", {}).items():
            memory.beats[_number(beat)] = _number(data)
        memory.errors |= {_number(beat) for beat in case_pass.get("errors", [])}
        memory.errors -= {_number(beat) for beat in case_pass.get("clear_errors", [])}
        jobs = []
        for job in case_pass.get("jobs", []):
            try:
                jobs.append(run_tile(memory, config, job))
            except CaseError as error:
                raise CaseError("pass %d, job 0x%032x: %s" % (number, job, error)) from None
        results.append(jobs)
    return results


def total_counts(results):
    totals = {COUNT_TILES: 0, COUNT_PRIMITIVES: 0, COUNT_SEQ_ERRORS: 0, COUNT_LIST_ERRORS: 0,
              COUNT_CONFLICTS: 0}
    for jobs in results:
        for _, counts, _ in jobs:
            for key, value in counts.items():
                totals[key] += value
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case in JSON; integers may be given as hex strings")
    parser.add_argument("--tags", type=tag_count, default=VCACHE_TAGS,
                        help="vertex cache tags, 16 to 32 (default %(default)d)")
    args = parser.parse_args()

    with open(args.case) as stream:
        case = json.load(stream, object_hook=_hex_keys)
    results = run_case(case)
    for number, jobs in enumerate(results):
        for job_number, (transfers, counts, _) in enumerate(jobs):
            print("tile %d %d %d %d %d %d" % (number, job_number, counts[COUNT_PRIMITIVES],
                                              counts[COUNT_SEQ_ERRORS], counts[COUNT_LIST_ERRORS],
                                              counts[COUNT_CONFLICTS]))
            for transfer in transfers:
                print("exp %0112x" % transfer)
    for number, (fills, hits, exact) in enumerate(run_cache(case, results, args.tags)):
        print("fills %d %d hits %d%s" % (number, fills, hits, "" if exact else " (timing)"))
    totals = total_counts(results)
    print("count tiles %d primitives %d seq_errors %d list_errors %d conflicts %d" % (
        totals[COUNT_TILES], totals[COUNT_PRIMITIVES], totals[COUNT_SEQ_ERRORS],
        totals[COUNT_LIST_ERRORS], totals[COUNT_CONFLICTS]))
    return 0


def _number(item):
    return int(item, 0) if isinstance(item, str) else int(item)


def _hex_keys(mapping):
    def value(item):
        if isinstance(item, str) and item.startswith("0x"):
            return int(item, 16)
        if isinstance(item, list):
            return [value(element) for element in item]
        return item
    return {key: value(item) for key, item in mapping.items()}


if __name__ == "__main__":
    sys.exit(main())
