#!/usr/bin/env python3
"""Write a faulty copy of a DEF for the spare check's negative runs: a group taken out, or one
spare input taken off its tie net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove-group", type=int, metavar="INDEX")
    fault.add_argument("--untie", metavar="INSTANCE/PIN")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    if args.remove_group is not None:
        prefix = "spare_g%03d_" % args.remove_group
        text, removed = re.subn(r"^\s*- %s\S+ \S+ \+[^;]*;\n" % prefix, "", text, flags=re.M)
        text = re.sub(r"^\s*- %s(lo|hi) [^;]*;\n" % prefix, "", text, flags=re.M)
        text = re.sub(r" \( %s\S+ \S+ \)" % prefix, "", text)
    else:
        instance, pin = args.untie.split("/")
        text, removed = re.subn(r" \( %s %s \)" % (re.escape(instance), re.escape(pin)), "", text)
    if removed == 0:
        print("break_def: nothing of %s found in %s" % (args.remove_group if args.untie is None else args.untie,
                                                      args.source))
        return 1
    with open(args.target, "w") as stream:
        stream.write(text)
    print("break_def: %s written, %d %s" % (args.target, removed,
                                           "cells removed" if args.untie is None else "pin taken off"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
