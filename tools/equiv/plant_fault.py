#!/usr/bin/env python3
"""Copy a netlist with one gate changed into another of the same pins, to show that the proof fails."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, help="cell of the gate to change")
    parser.add_argument("--into", required=True, help="cell that takes its place")
    parser.add_argument("--instance", help="instance to change; the first of the cell by default")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    name = re.escape(args.instance) if args.instance else r"\S+"
    pattern = re.compile(r"^(\s*)%s(\s+)(%s)(\s*\()" % (re.escape(args.cell), name), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("no instance of %s in %s" % (args.cell, args.source))

    changed = "%s%s%s%s%s" % (match.group(1), args.into, match.group(2), match.group(3), match.group(4))
    with open(args.target, "w") as handle:
        handle.write(text[:match.start()] + changed + text[match.end():])
    print("fault: %s %s is now %s" % (args.cell, match.group(3), args.into))


if __name__ == "__main__":
    main()
