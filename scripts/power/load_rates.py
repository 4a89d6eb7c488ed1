#!/usr/bin/env python3
"""Load rate of each register group in the workload's full-load window.

A group loads in a cycle when any of its bits changes at that rising edge of clk_core. The rate
is the share of the window's edges at which that happens, read from a trace of the RTL run.
Packed arrays named in the entries table are split into their entries. The flop count of each
group comes from the netlist, so a group that synthesis removed has none.
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from core_period import PeriodError, check_period, core_period_ns  # noqa: E402


class CheckError(Exception):
    pass


def figures(log):
    found = {}
    for line in pathlib.Path(log).read_text().splitlines():
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            found[words[1]] = float(words[2])
    for name in ("load_start_ns", "load_end_ns"):
        if name not in found:
            raise CheckError(f"{log}: no FIGURE {name}")
    return found["load_start_ns"], found["load_end_ns"]


def entry_table(path):
    table = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
        table[words[0]] = int(words[1])
    return table


def netlist_flops(path):
    """Flop bits by register name, from the instance names of the netlist's flip-flops."""
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(\S*DFF\S*|SDF\S*)\s+\\?(\S+)\s*\(")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(2).split("$")[0]
        bit = re.match(r"^(.*)\[(\d+)\]$", name)
        counts[(bit.group(1), int(bit.group(2))) if bit else (name, 0)] += 1
    if not counts:
        raise CheckError(f"{path}: no flip-flop")
    return counts


def read_trace(path, top, clock, start, end, entries):
    """Per variable under top: the rising clock edges in the window at which it, or each of its
    entries where the entries table splits it, changed."""
    names = {}
    widths = {}
    split = {}
    scope = []
    clock_code = None
    scale = timescale_ns(path)
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                if full == clock:
                    clock_code = words[3]
                if full.startswith(top + "."):
                    name = full[len(top) + 1:]
                    names.setdefault(words[3], []).append(name)
                    widths[words[3]] = int(words[2])
                    if name in entries:
                        split[words[3]] = entries[name]
            elif words[0] == "$enddefinitions":
                break
        if clock_code is None:
            raise CheckError(f"{path}: no clock {clock}")

        values = {}
        changed = collections.Counter()
        time = 0.0
        edges = 0
        first_edge = last_edge = 0.0
        clock_value = "x"
        rose = False
        block = []

        # a time step's changes are judged at its end, since the clock may be listed after them
        def judge():
            nonlocal edges, first_edge, last_edge
            if not rose or not start < time <= end:
                return
            if edges == 0:
                first_edge = time
            edges += 1
            last_edge = time
            marked = set()
            for code, old, value in block:
                if code in split:
                    width = widths[code]
                    old_bits = pad(old, width)
                    new_bits = pad(value, width)
                    size = split[code]
                    for entry in range(width // size):
                        low = width - (entry + 1) * size
                        if old_bits[low:low + size] != new_bits[low:low + size] and (code, entry) not in marked:
                            marked.add((code, entry))
                            changed[(code, entry)] += 1
                elif code not in marked:
                    marked.add(code)
                    changed[code] += 1

        for line in trace:
            if line[0] == "#":
                judge()
                time = int(line[1:]) * scale
                rose = False
                block = []
                continue
            if line[0] in "01xz":
                code, value = line[1:].strip(), line[0]
            elif line[0] == "b":
                value, code = line[1:].split()
            else:
                continue
            if code == clock_code:
                rose = rose or (clock_value == "0" and value == "1")
                clock_value = value
                continue
            if code not in widths:
                continue
            old = values.get(code)
            if old != value:
                values[code] = value
                block.append((code, old, value))
        judge()
    period = (last_edge - first_edge) / (edges - 1) if edges > 1 else 0.0
    return names, widths, split, changed, edges, period


def pad(value, width):
    if value is None:
        return "x" * width
    return value.rjust(width, value[0] if value[0] in "xz" else "0")


def timescale_ns(path):
    with open(path) as trace:
        text = ""
        for line in trace:
            text += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        raise CheckError(f"{path}: no timescale")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True, help="the run's log, with its FIGURE lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--entries", required=True)
    parser.add_argument("--design-file", required=True, help="design file of the speed grade, for the clock period")
    parser.add_argument("--top", default="load_trace.bench.dut")
    parser.add_argument("--clock", default="load_trace.bench.dut.clk_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design_period = core_period_ns(args.design_file)
    start, end = figures(args.log)
    entries = entry_table(args.entries)
    flops = netlist_flops(args.netlist)
    names, widths, split, changed, edges, period = read_trace(args.trace, args.top, args.clock, start, end, entries)
    if edges < 100:
        raise CheckError(f"{args.trace}: {edges} clock edges in the window {start} to {end} ns")
    message = check_period(f"the trace {args.trace}", period, design_period)
    if message:
        raise CheckError(message)

    by_name = collections.defaultdict(int)
    by_bit = {}
    for (name, bit), count in flops.items():
        by_name[name] += count
        by_bit[(name, bit)] = count
    rows = []
    seen = set()
    for code, full_names in names.items():
        for name in full_names:
            if name not in by_name or name in seen:
                continue
            seen.add(name)
            if code not in split:
                rows.append((name, by_name[name], changed[code] / edges))
                continue
            size = split[code]
            for entry in range(widths[code] // size):
                count = sum(by_bit.get((name, bit), 0) for bit in range(entry * size, (entry + 1) * size))
                rows.append((f"{name}[entry {entry}]", count, changed[(code, entry)] / edges))
    missing = sorted(set(by_name) - seen)
    with open(args.out, "w") as out:
        out.write(f"# window {start:.1f} to {end:.1f} ns, {edges} rising edges of clk_core at {period:.4f} ns\n")
        out.write("group\tflops\tload_rate\n")
        for name, count, rate in sorted(rows, key=lambda row: (-row[1] * row[2], row[0])):
            out.write(f"{name}\t{count}\t{rate:.4f}\n")
        for name in missing:
            out.write(f"{name}\t{by_name[name]}\tnot traced\n")
    # the same, with indices folded, for the run record
    folded = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, count, rate in rows:
        key = re.sub(r"\[(\d+|entry \d+)\]", "[*]", name)
        folded[key][0] += count
        folded[key][1] += count * rate
        folded[key][2] = max(folded[key][2], rate)
    with open(args.out.replace(".tsv", "") + "_folded.tsv", "w") as out:
        out.write(f"# window {start:.1f} to {end:.1f} ns, {edges} rising edges of clk_core at {period:.4f} ns\n")
        out.write("group\tflops\tmean_load_rate\tlargest_load_rate\n")
        for key, (count, weighted, largest) in sorted(folded.items(), key=lambda item: -item[1][0]):
            if count:
                out.write(f"{key}\t{count}\t{weighted / count:.4f}\t{largest:.4f}\n")
    print(f"load_rates: {len(rows)} groups, {sum(row[1] for row in rows)} flops, {len(missing)} not traced, "
          f"{edges} edges at {period:.4f} ns; {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, PeriodError) as error:
        print(f"load_rates: {error}", file=sys.stderr)
        sys.exit(1)
