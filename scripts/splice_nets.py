#!/usr/bin/env python3
"""Copies the wiring of the listed nets from a routed DEF into another DEF of the same design."""
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines, path):
    """Start and end line of each net in the NETS section, by name without escapes."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if start is not None:
                sys.exit(f"splice: {path} ends its NETS section inside net {name}")
            return entries
        if start is None:
            if words[:1] != ["-"] or len(words) < 2:
                if words:
                    sys.exit(f"splice: {path} line {number + 1} starts no net: {line.strip()[:60]}")
                continue
            start = number
            name = words[1].replace("\\", "")
        if line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    sys.exit(f"splice: {path} has no complete NETS section")


def pins_of(entry):
    """The (instance pin) pairs ahead of the first '+' of a net entry."""
    text = "".join(entry)
    head = text.split("+", 1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose listed nets get new wiring")
    parser.add_argument("routed", help="DEF that holds the listed nets' wiring")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip().replace("\\", "") for line in stream if line.strip()]
    with open(args.base) as stream:
        base = stream.readlines()
    with open(args.routed) as stream:
        routed = stream.readlines()
    base_entries = net_entries(base, args.base)
    routed_entries = net_entries(routed, args.routed)

    replace = {}
    for name in names:
        if name not in base_entries:
            sys.exit(f"splice: net {name} is not in {args.base}")
        if name not in routed_entries:
            sys.exit(f"splice: net {name} is not among the regular nets of {args.routed}")
        start, end = routed_entries[name]
        entry = routed[start:end + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wiring in {args.routed}")
        base_start, base_end = base_entries[name]
        if pins_of(base[base_start:base_end + 1]) != pins_of(entry):
            sys.exit(f"splice: net {name} connects other pins in {args.routed}")
        replace[base_start] = (base_end, entry)

    out = []
    number = 0
    while number < len(base):
        if number in replace:
            end, entry = replace[number]
            out.extend(entry)
            number = end + 1
        else:
            out.append(base[number])
            number += 1
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice: wiring of {len(replace)} nets copied from {args.routed}")


if __name__ == "__main__":
    main()
