#!/usr/bin/env python3
"""Hold each layout stage to the margin verdict that its log reports.

Run from the repository root:
python3 scripts/check_margins.py LAYOUT_DIR --design NAME [--pending FILE ...]
"""

import argparse
import os
import re
import sys

# stage name in the margin line, and the log of the stage
STAGES = [
    ("place", "place_detailed.log"),
    ("cts", "cts.log"),
    ("groute", "route_global.log"),
    ("route", "route_detailed.log"),
    ("eco", "route_eco.log"),
    ("final", "final.log"),
]

LINE = re.compile(r"\[INFO FLW-0960\] stage=(\S+) setup_ps=(\S+) setup_margin_ps=(\S+) hold_ps=(\S+) "
                  r"hold_margin_ps=(\S+) .*verdict=(\S+)\s*$")


def read_pending(paths, design):
    pending = {}
    prefix = f"check-margins.{design}."
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as stream:
            for line in stream:
                fields = line.split(None, 1)
                if fields and fields[0].startswith(prefix):
                    pending[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def stage_line(path, stage):
    found = None
    with open(path) as stream:
        for line in stream:
            if "FLW-0960" not in line:
                continue
            match = LINE.search(line)
            if not match:
                raise ValueError(f"unparsed margin line: {line.strip()}")
            if match.group(1) == stage:
                found = match
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", action="append", default=[])
    args = parser.parse_args()

    pending = read_pending(args.pending, args.design)
    failed = 0
    opened = 0
    for stage, log in STAGES:
        path = os.path.join(args.layout, log)
        if not os.path.exists(path):
            print(f"FAIL {stage}: no log {path}")
            failed += 1
            continue
        try:
            match = stage_line(path, stage)
        except ValueError as error:
            print(f"FAIL {stage}: {error}")
            failed += 1
            continue
        if match is None:
            print(f"FAIL {stage}: no margin line for the stage in {path}")
            failed += 1
            continue
        setup, setup_margin, hold, hold_margin, verdict = match.group(2, 3, 4, 5, 6)
        detail = f"setup {setup} ps (margin {setup_margin}), hold {hold} ps (margin {hold_margin}), {verdict}"
        if verdict not in ("met", "missed"):
            print(f"FAIL {stage}: unknown verdict {verdict}")
            failed += 1
        elif verdict == "met" and stage in pending:
            print(f"FAIL {stage}: {detail}; it is met, so its pending row must be removed")
            failed += 1
        elif verdict == "met":
            print(f"PASS {stage}: {detail}")
        elif stage in pending:
            print(f"OPEN {stage}: {detail} (pending: {pending[stage]})")
            opened += 1
        else:
            print(f"FAIL {stage}: {detail}")
            failed += 1
    for stage in sorted(set(pending) - {name for name, _ in STAGES}):
        print(f"FAIL {stage}: listed in the pending list, but no such stage")
        failed += 1
    print(f"check-margins: {len(STAGES) - failed - opened} met, {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
