#!/usr/bin/env python3
"""Count the vertex-cache tag entries of a gate netlist by their handle flip-flops."""

import argparse
import re
import sys

HANDLE_BITS = 16
HANDLE_FLOP = re.compile(r"^\s*(\S*(?:DFF|SDF)\S*)\s+\\?u_tags\.handle\[(\d+)\]\S*\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--tags", type=int, required=True, help="tag entries that the netlist must hold")
    options = parser.parse_args()

    bits = set()
    with open(options.netlist) as stream:
        for line in stream:
            match = HANDLE_FLOP.match(line)
            if match:
                bits.add(int(match.group(2)))
    expected = options.tags * HANDLE_BITS
    entries = len(bits) / HANDLE_BITS
    if bits != set(range(expected)):
        print(f"FAIL tags: {options.netlist} holds {len(bits)} handle flip-flops ({entries:g} entries), "
              f"{expected} expected ({options.tags} entries of {HANDLE_BITS} bits)")
        return 1
    print(f"PASS tags: {options.netlist} holds {len(bits)} handle flip-flops, {options.tags} entries of "
          f"{HANDLE_BITS} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
