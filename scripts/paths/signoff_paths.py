#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from a sign-off run's report, over the
checks into registers and out of the ports."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    with open(args.report) as stream:
        report = json.load(stream)
    if "slack" not in report.get("checks", {}):
        raise SystemExit("signoff_paths: %s has no slack check" % args.report)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                found = []
                for kind in (check, "output_" + check):
                    name = "%s/%s/%s" % (kind, mode, corner)
                    if name not in items:
                        continue
                    match = ITEM.match(items[name]["text"])
                    if not match:
                        raise SystemExit("signoff_paths: unread item %s: %s" % (name, items[name]["text"]))
                    found.append((float(match.group(1)), kind, match.group(2), match.group(3)))
                if not found:
                    raise SystemExit("signoff_paths: no %s item for %s at %s" % (check, mode, corner))
                slack, kind, start, end = min(found)
                print("PATH mode=%s corner=%s check=%s slack_ps=%.1f item=%s from=%s to=%s"
                      % (mode, corner, check, 1000 * slack, kind, start, end))
    return 0


if __name__ == "__main__":
    sys.exit(main())
