#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate netlist and check what comes out."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

MARGIN_CYCLES = 256


def fail(message):
    print("FIGURE scan_chains_failed unknown")
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if header:
            chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def read_netlist(path):
    width = None
    flops = []
    with open(path) as stream:
        for line in stream:
            port = re.match(r"\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)
            if port:
                width = int(port[1]) + 1
            cell = re.match(r"\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if cell:
                flops.append(cell[2].lstrip("\\"))
    if width is None:
        fail(f"{path}: no scan_in port")
    return width, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    for path in [options.netlist, options.chains, options.bench, *options.models]:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")

    # chain description against the netlist
    chains = read_chains(options.chains)
    width, flops = read_netlist(options.netlist)
    listed = [name for chain in chains for name in chain["flops"]]
    if sorted(chain["index"] for chain in chains) != list(range(width)):
        fail(f"{options.chains} describes chains {[chain['index'] for chain in chains]}, the netlist has {width}")
    if len(set(listed)) != len(listed):
        fail(f"{options.chains} lists {len(listed) - len(set(listed))} flops twice")
    # spare flip-flops sit on no chain and are counted apart
    spares = {name for name in flops if name.startswith("spare_")}
    unlisted = set(flops) - set(listed) - spares
    missing = set(listed) - set(flops)
    if spares & set(listed):
        fail(f"{len(spares & set(listed))} spare flip-flops are listed on a chain (first {sorted(spares & set(listed))[:3]})")
    if unlisted or missing:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain (first {sorted(unlisted)[:3]}), "
             f"{len(missing)} listed flops are no scan flop of the netlist (first {sorted(missing)[:3]})")
    print(f"netlist {options.netlist}: {len(flops) - len(spares)} scan flops in {width} chains of "
          f"{min(len(chain['flops']) for chain in chains)} to {max(len(chain['flops']) for chain in chains)}, "
          f"{len(spares)} spare flip-flops apart")

    # shift
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("\n".join([*options.models, options.netlist, options.bench]) + "\n")
    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    command = [*shlex.split(options.simulator), "-f", str(files), "--top", "scan_tb",
               "--timescale", "1ns/1ps", f"-GCHAINS={width}", f"+cycles={cycles}"]
    log = build / "scan.log"
    print("run: " + " ".join(command))
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {options.timeout} s, see {log}")
    seconds = time.monotonic() - start
    text = log.read_text()
    if result.returncode != 0 or f"SCAN_DONE {cycles} cycles" not in text:
        fail(f"simulation ended with code {result.returncode} before the end of the shift, see {log}")
    print(f"shift of {cycles} cycles: {seconds:.1f} s with the build")

    # each scan_out stream is scan_in delayed by the chain length, inverted for an odd length
    streams = {}
    for kind, index, bits in re.findall(r"^SCAN_(IN|OUT) (\d+) ([01x]+)$", text, re.M):
        streams[kind, int(index)] = bits
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        if ("IN", index) not in streams or ("OUT", index) not in streams:
            fail(f"no bit streams of chain {index} in {log}")
        sent = streams["IN", index]
        seen = streams["OUT", index]
        inverted = length % 2
        expected = "".join(str(int(bit) ^ inverted) for bit in sent[: cycles - length])
        if seen[length:] == expected:
            continue
        failed += 1
        found = [f"{delay} cycles{' inverted' if flip else ''}"
                 for delay in range(1, cycles - 32) for flip in (0, 1)
                 if seen[delay:] == "".join(str(int(bit) ^ flip) for bit in sent[: cycles - delay])]
        first = next(cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length])
        print(f"chain {index} ({chain['clock']}, {length} flops, {'inverting' if inverted else 'not inverting'}): "
              f"first wrong bit at cycle {first}; the stream fits {', '.join(found) or 'no delay'}")

    print(f"FIGURE scan_chains_failed {failed}")
    if failed:
        print(f"FAIL scan_shift: {failed} of {len(chains)} chains do not shift as described")
        sys.exit(1)
    print(f"PASS scan_shift: {len(chains)} chains shift their pattern with the described length and polarity")


if __name__ == "__main__":
    main()
