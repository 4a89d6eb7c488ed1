#!/usr/bin/env python3
"""Set the worst setup path to each endpoint under extraction beside the same path under the
global-route estimate, stage by stage, with each net's length by layer in both routes."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_path(path):
    """Stages of a full_clock_expanded report: pin, cell, load, delay, and the net after it."""
    stages = []
    with open(path) as stream:
        for line in stream:
            if "data arrival time" in line:
                break
            point = POINT.match(line)
            if point:
                load, _, delay, _, pin, cell = point.groups()
                stages.append({"pin": pin, "cell": cell, "load": float(load) if load else None,
                               "delay": float(delay), "net": None})
                continue
            net = NET.match(line)
            if net and stages:
                stages[-1]["net"] = net.group(1)
    if not stages:
        raise SystemExit("trace: no path in %s" % path)
    return stages


def read_wires(path):
    wires = {}
    with open(path) as stream:
        header = stream.readline().split()
        for line in stream:
            words = line.split()
            if len(words) < 6 or words[0] not in ("grt:", "drt:"):
                continue
            lengths = dict(zip(header[5:], (float(v) for v in words[5:])))
            wires[(words[0][:3], words[1])] = lengths
    return wires


def layers(lengths):
    if lengths is None:
        return "-"
    return " ".join("%s %.0f" % (layer[1], lengths.get(layer + "_wl", 0.0))
                    for layer in LAYERS if lengths.get(layer + "_wl", 0.0) >= 0.5) or "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--endpoints", required=True)
    args = parser.parse_args()

    wires = read_wires(args.wires)
    for endpoint in args.endpoints.split():
        name = re.sub(r"[^A-Za-z0-9_]", "_", endpoint)
        extracted = read_path("%s/path_extracted_%s.rpt" % (args.trace, name))
        estimated = read_path("%s/path_estimated_%s.rpt" % (args.trace, name))
        if [s["pin"] for s in extracted] != [s["pin"] for s in estimated]:
            print("trace: %s takes different paths under the two parasitics" % endpoint)
            return 1
        total = sum(e["delay"] - x["delay"] for x, e in zip(extracted, estimated))
        print("%s: estimate %+.1f ps against extraction" % (endpoint, total))
        print("  %-44s %-22s %8s %8s %7s  %-24s %s" % ("pin", "cell", "load fF", "delay ps", "diff", "global route um", "detailed route um"))
        for x, e in zip(extracted, estimated):
            load = "%.2f/%.2f" % (x["load"], e["load"]) if x["load"] is not None else ""
            net = x["net"]
            print("  %-44s %-22s %8s %8.1f %+7.1f  %-24s %s" % (
                x["pin"][-44:], x["cell"][:22], load, x["delay"], e["delay"] - x["delay"],
                layers(wires.get(("grt", net))) if net else "", layers(wires.get(("drt", net))) if net else ""))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
