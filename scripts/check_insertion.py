#!/usr/bin/env python3
"""Mean insertion delay of clk_core in a flow log against the figures published in the integration notes."""

import argparse
import pathlib
import re
import sys

CLOCK = "clk_core"
LIMIT_PS = 5.0
SCENES = {"SS": "func_slow", "FF": "func_fast"}
TABLE_TITLE = "Published mean insertion delay at the registers"

REPORT = re.compile(r"^\[INFO FLW-0961\] clock=(\S+) scene=(\S+) registers=(\d+) "
                    r"insertion_ps=([0-9.]+)\.\.([0-9.]+) mean_ps=([0-9.]+) skew_ps=([0-9.]+)$")
NUMBER = re.compile(r"^\d+(\.\d+)?$")


class CheckError(Exception):
    pass


def flow_means(log):
    """Mean insertion of the clock at each corner, from the flow's register report."""
    found = {corner: [] for corner in SCENES}
    for number, line in enumerate(pathlib.Path(log).read_text(errors="replace").splitlines(), 1):
        if "FLW-0961" not in line:
            continue
        match = REPORT.match(line.strip())
        if not match:
            raise CheckError(f"{log}:{number}: cannot parse {line.strip()!r}")
        clock, scene, mean = match[1], match[2], float(match[6])
        for corner, name in SCENES.items():
            if clock == CLOCK and scene == name:
                found[corner].append((number, mean))
    means = {}
    for corner, lines in found.items():
        if len(lines) != 1:
            where = ", ".join(f"line {number}" for number, _ in lines) or "none"
            raise CheckError(f"{log}: {len(lines)} reports of {CLOCK} at {corner} ({SCENES[corner]}), "
                             f"one expected ({where})")
        means[corner] = lines[0][1]
    return means


def list_tables(text):
    """Title and rows of each list-table, every row a list of its cells."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        heading = re.match(r"^\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not heading:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            item = lines[index].strip()
            if item.startswith("* - "):
                rows.append([item[4:].strip()])
            elif item.startswith("- ") and rows:
                rows[-1].append(item[2:].strip())
            elif item and rows:
                rows[-1][-1] += " " + item
            index += 1
        tables.append((heading[1].strip(), rows))
    return tables


def published_means(notes):
    tables = [rows for title, rows in list_tables(pathlib.Path(notes).read_text()) if title == TABLE_TITLE]
    if len(tables) != 1:
        raise CheckError(f"{notes}: {len(tables)} tables titled {TABLE_TITLE!r}, one expected")
    if not tables[0]:
        raise CheckError(f"{notes}: the published table is empty")
    header, *rows = tables[0]
    columns = {}
    for corner in SCENES:
        if header.count(f"{corner} (ps)") != 1:
            raise CheckError(f"{notes}: the published table has no single column '{corner} (ps)' in {header}")
        columns[corner] = header.index(f"{corner} (ps)")
    clock_rows = [row for row in rows if row and row[0].strip("`") == CLOCK]
    if len(clock_rows) != 1:
        raise CheckError(f"{notes}: {len(clock_rows)} rows of {CLOCK} in the published table, one expected")
    row = clock_rows[0]
    if len(row) != len(header):
        raise CheckError(f"{notes}: the {CLOCK} row has {len(row)} cells for {len(header)} columns")
    means = {}
    for corner, column in columns.items():
        if not NUMBER.match(row[column]):
            raise CheckError(f"{notes}: cannot parse the published {corner} figure {row[column]!r}")
        means[corner] = float(row[column])
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="flow log with the register clock report, such as final.log or cts.log")
    parser.add_argument("--notes", required=True, help="integration notes with the published table")
    args = parser.parse_args()
    try:
        measured = flow_means(args.log)
        published = published_means(args.notes)
    except (CheckError, OSError) as error:
        print(f"FAIL insertion: {error}")
        sys.exit(1)

    failed = False
    for corner in SCENES:
        difference = measured[corner] - published[corner]
        verdict = "ok" if abs(difference) <= LIMIT_PS else "over"
        failed = failed or verdict == "over"
        print(f"FIGURE insertion_mean_{corner.lower()}_ps {measured[corner]:.1f}")
        print(f"{CLOCK} {corner}: mean {measured[corner]:.1f} ps, published {published[corner]:.1f} ps, "
              f"difference {difference:+.1f} ps, {verdict}")
    if failed:
        print(f"FAIL insertion: the mean of {CLOCK} is more than {LIMIT_PS:g} ps off the published figure "
              f"in {args.log}")
        sys.exit(1)
    print(f"PASS insertion: the mean of {CLOCK} is within {LIMIT_PS:g} ps of the published figures at SS and FF")


if __name__ == "__main__":
    main()
