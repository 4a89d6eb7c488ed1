#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from a sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+).*?^\s*(-?[\d.]+)\s+slack \((\w+)\)",
                  re.M | re.S)


def worst(report):
    paths = [(float(slack), start, end, group) for start, end, group, slack, _ in PATH.findall(report.read_text())]
    if not paths:
        raise SystemExit("signoff_paths: no path read from %s" % report)
    return min(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="timing folder of the sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                report = pathlib.Path(args.timing, mode, corner, check + ".rpt")
                if not report.is_file():
                    raise SystemExit("signoff_paths: no %s" % report)
                slack, start, end, group = worst(report)
                print("PATH mode=%s corner=%s check=%s slack_ps=%.1f group=%s from=%s to=%s"
                      % (mode, corner, check, 1000 * slack, group, start, end))
    return 0


if __name__ == "__main__":
    sys.exit(main())
