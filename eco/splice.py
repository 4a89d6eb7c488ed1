#!/usr/bin/env python3
"""Splice the wiring that the scratch session routed into the patched DEF.

A branch's new paths are added to the net's existing wiring; a new or rerouted net takes the
scratch wiring whole. Nothing else in the patched DEF changes.
"""

import argparse
import re
import sys


def net_blocks(text):
    """Each net of the NETS section: name to (start, end) of its text, the closing ';' included."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start:end], re.M | re.S):
        blocks[match.group(1)] = (start + match.start(), start + match.end())
    return blocks


def paths(block):
    """The routing paths of a net, each as its own line starting with the layer."""
    match = re.search(r"\+ ROUTED\s(.*?)\s*;\s*$", block, re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r"\s+NEW\s+", match.group(1)) if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the route list that the edit wrote")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    wanted = {}
    for line in open(args.nets):
        fields = line.split()
        if fields:
            wanted[fields[1]] = fields[0]

    patched_blocks = net_blocks(patched)
    routed_blocks = net_blocks(routed)
    edits = []
    for name, kind in wanted.items():
        key = name.replace("[", r"\[").replace("]", r"\]") if name not in patched_blocks else name
        if key not in patched_blocks or key not in routed_blocks:
            sys.exit(f"splice: net {name} is missing from the {'patched' if key not in patched_blocks else 'routed'} DEF")
        new_paths = paths(routed[slice(*routed_blocks[key])])
        if not new_paths:
            sys.exit(f"splice: the scratch session left net {name} unrouted")
        start, end = patched_blocks[key]
        block = patched[start:end]
        old_paths = paths(block)
        if kind == "branch" and not old_paths:
            sys.exit(f"splice: branch net {name} has no wiring to join")
        if kind == "route" and old_paths:
            sys.exit(f"splice: net {name} should have lost its wiring in the edit")
        body = block[:block.rindex(";")].rstrip()
        lines = [f"      NEW {path}" for path in new_paths]
        if not old_paths:
            lines[0] = f"      + ROUTED {new_paths[0]}"
        edits.append((start, end, body + "\n" + "\n".join(lines) + " ;"))
        print(f"{kind} {name}: {len(old_paths)} paths kept, {len(new_paths)} added")

    for start, end, text in sorted(edits, reverse=True):
        patched = patched[:start] + text + patched[end:]
    open(args.out, "w").write(patched)
    return 0


if __name__ == "__main__":
    sys.exit(main())
