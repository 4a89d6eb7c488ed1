#!/usr/bin/env python3
"""Check a layer RC table against extraction on a routed database."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit  # noqa: E402


def read_table(path):
    values = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.match(text)
            if not match:
                raise fit.MeasureError(f"{path}:{number}: unparsed line")
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def read_arrivals(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"endpoint", "arrival", "slack"}:
        raise fit.MeasureError(f"{path}: not an arrival table")
    return {row["endpoint"]: float(row["arrival"]) for row in rows}


def read_source(path):
    with open(path) as stream:
        text = stream.read()
    database = text.splitlines()[0] if text else ""
    if not database.startswith("database "):
        raise fit.MeasureError(f"{path}: no database line")
    return database, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measure", required=True, help="folder written by measure.tcl")
    parser.add_argument("--table", required=True, help="set_layer_rc table under check")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--limit", type=float, default=5.0, help="percent")
    args = parser.parse_args()
    limit = args.limit / 100
    misses = []

    try:
        table = read_table(args.table)
        layers, summary = fit.fit_layers(args.measure)
        extracted = read_arrivals(os.path.join(args.measure, "arrivals_extracted.csv"))
        estimated = read_arrivals(os.path.join(args.measure, "arrivals_estimated.csv"))
        database, _ = read_source(os.path.join(args.measure, "source_extracted.txt"))
        database_estimate, tables = read_source(os.path.join(args.measure, "source_estimated.txt"))
        with open(args.table) as stream:
            table_text = stream.read()
    except (fit.MeasureError, OSError, ValueError, KeyError) as error:
        print(f"check: {error}", file=sys.stderr)
        return 1

    if database != database_estimate:
        misses.append("extraction and estimate were measured on different databases")
    if table_text not in tables:
        misses.append(f"the estimate was not made with {args.table}")
    print(database)

    print(f"\nper layer: table against the least-squares fit of extraction over "
          f"{summary['nets']} nets, per um of detailed-routed wire")
    print(f"{'layer':6} {'length um':>10} {'R table':>10} {'R extr':>10} {'diff':>7} "
          f"{'C table':>9} {'C extr':>9} {'diff':>7}")
    for layer, entry in layers.items():
        if layer not in table:
            print(f"{layer:6} {entry['length']:10.0f}   not in the table")
            misses.append(f"{layer} has no fitted value in the table")
            continue
        if not entry["fitted"]:
            print(f"{layer:6} {entry['length']:10.0f}   {fit.describe(layer, entry)}")
            misses.append(f"{layer} has too little wire to check")
            continue
        resistance, capacitance = table[layer]
        res_diff = resistance / entry["resistance"] - 1
        cap_diff = capacitance / entry["capacitance"] - 1
        status = "ok" if abs(res_diff) <= limit and abs(cap_diff) <= limit else "MISS"
        print(f"{layer:6} {entry['length']:10.0f} {resistance:10.5f} {entry['resistance']:10.5f} "
              f"{100 * res_diff:+6.1f}% {capacitance:9.5f} {entry['capacitance']:9.5f} "
              f"{100 * cap_diff:+6.1f}%  {status}")
        if status != "ok":
            misses.append(f"{layer} differs from extraction by more than {args.limit:g} %")

    print(f"\narrivals: data arrival at the {args.paths} worst setup endpoints under "
          f"extraction, propagated clocks, global-route estimate against extraction")
    if len(extracted) != args.paths:
        misses.append(f"{len(extracted)} endpoints were measured, not {args.paths}")
    lost = [name for name in extracted if name not in estimated]
    if lost:
        misses.append(f"{len(lost)} endpoints have no estimated arrival")
    differences = sorted(((estimated[name] / value - 1, name)
                          for name, value in extracted.items()
                          if name in estimated and value > 0), reverse=True,
                         key=lambda item: abs(item[0]))
    if len(differences) != len(extracted):
        misses.append("an endpoint has no positive extracted arrival")
    over = [item for item in differences if abs(item[0]) > limit]
    if differences:
        mean = sum(item[0] for item in differences) / len(differences)
        print(f"endpoints {len(differences)}, mean difference {100 * mean:+.2f} %, "
              f"largest {100 * differences[0][0]:+.2f} %, over {args.limit:g} %: {len(over)}")
        for difference, name in differences[:10]:
            print(f"  {100 * difference:+6.2f} %  {extracted[name]:9.1f} -> {estimated[name]:9.1f}  {name}")
    if over:
        misses.append(f"{len(over)} arrivals differ from extraction by more than {args.limit:g} %")

    print()
    for miss in misses:
        print(f"MISS: {miss}")
    print("layer RC check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
