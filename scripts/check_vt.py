#!/usr/bin/env python3
"""SLVT share of the standard-cell instances of a netlist (.v) or of a database written as DEF.

Taps, fillers and decaps have no logic and are not counted, nor are the macros.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

# the cell-list check is reused as it stands, and no byte code is left beside it
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "cells"))
import check as cell_check  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def read_instances(path):
    """(cell, instance) pairs of a Verilog netlist or of the COMPONENTS of a DEF."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    if path.suffix == ".v":
        found = cell_check.instances(path)
        # every instance statement, and each module header, ends its last line with ");"
        statements = 0
        modules = 0
        with open(path) as stream:
            for line in stream:
                statements += bool(re.search(r"\)\s*;\s*$", line))
                modules += bool(re.match(r"\s*module\b", line))
        if statements - modules != len(found):
            raise CheckError(f"{path}: read {len(found)} instances of {statements - modules} statements")
    elif path.suffix == ".def":
        found = []
        declared = None
        with open(path) as stream:
            for line in stream:
                if declared is None:
                    header = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                    if header:
                        declared = int(header[1])
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                component = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if component:
                    found.append((component[2], component[1].replace("\\", "")))
        if declared is None or declared != len(found):
            raise CheckError(f"{path}: read {len(found)} components, the DEF declares {declared}")
    else:
        raise CheckError(f"{path}: neither a Verilog netlist (.v) nor a DEF (.def)")
    if not found:
        raise CheckError(f"{path}: no instances found")
    return found


def classify(instances, kit, design_file="design.json"):
    """Split instances into standard cells, macros and physical-only cells; fail on unknown cells."""
    with open(pathlib.Path(kit) / "cells" / "area.tsv") as stream:
        areas = {name: float(area) for name, area in (line.split() for line in stream if line.strip())}
    with open(design_file) as stream:
        macros = set(json.load(stream)["macros"])
    groups = {"standard": [], "macro": [], "physical": []}
    unknown = collections.Counter()
    for cell, name in instances:
        if cell in macros:
            groups["macro"].append((cell, name))
        elif PHYSICAL.match(cell):
            groups["physical"].append((cell, name))
        elif cell in areas:
            groups["standard"].append((cell, name))
        else:
            unknown[cell] += 1
    if unknown:
        raise CheckError(f"cells that are not in the kit's Liberty: {dict(unknown)}")
    return groups, areas


def flavour(cell):
    return next((name for suffix, name in cell_check.FLAVOURS.items() if cell.endswith(suffix)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--design-file", default="design.json", help="design file that lists the macros")
    options = parser.parse_args()
    try:
        groups, _ = classify(read_instances(options.design), options.kit, options.design_file)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("FIGURE slvt_share_percent unknown")
        print(f"FAIL slvt_share: {error}")
        sys.exit(1)

    standard = groups["standard"]
    counts = collections.Counter(flavour(cell) for cell, _ in standard)
    print(f"{options.design}: {len(standard)} standard cells, {len(groups['macro'])} macros and "
          f"{len(groups['physical'])} taps, fillers and decaps, which are not counted")
    for name in ("LVT", "RVT", "SLVT", "other"):
        print(f"{name}\t{counts[name]}\t{100 * counts[name] / max(len(standard), 1):.2f}%")
    if not standard or counts["other"]:
        print("FIGURE slvt_share_percent unknown")
        print(f"FAIL slvt_share: {counts['other']} standard cells of no known flavour among {len(standard)}")
        sys.exit(1)

    share = counts["SLVT"] / len(standard)
    print(f"FIGURE slvt_share_percent {100 * share:.2f}")
    limit = 100 * cell_check.SLVT_SHARE
    if share > cell_check.SLVT_SHARE:
        print(f"FAIL slvt_share: {100 * share:.2f}% of the standard cells are SLVT, over {limit:.0f}%")
        sys.exit(1)
    print(f"PASS slvt_share: {100 * share:.2f}% of the standard cells are SLVT, at most {limit:.0f}%")


if __name__ == "__main__":
    main()
