#!/usr/bin/env python3
"""Line and branch coverage by RTL file, from the simulator's data of a coverage check run.

Usage: coverage_by_module.py RUN/coverage

Instances of a module count as one. A line counts when a covered point spans
it, and a branch is every arm of an if, case or ?:. Exclusions and constant
functions are not applied here, so a file with either shows the raw count.
It stops with an error on a folder without coverage data (tried on an empty
folder) or on a data line that it cannot read.
"""
import collections
import pathlib
import re
import sys

FIELD = re.compile("\x01([A-Za-z]+)\x02([^\x01]*)")
POINT = re.compile(r"C '(.*)' (\d+)$")


def spanned_lines(fields):
    span = fields.get("S", "")
    if not span:
        return [int(fields["l"])]
    lines = []
    for part in span.split(","):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


def read_points(folder):
    files = sorted(pathlib.Path(folder).glob("*/*.dat"))
    if not files:
        sys.exit(f"no coverage data in {folder}")
    hits = {}
    for path in files:
        for text in path.read_text().splitlines():
            if not text.startswith("C "):
                continue
            match = POINT.match(text)
            if not match:
                sys.exit(f"{path}: unread line {text!r}")
            fields = dict(FIELD.findall(match.group(1)))
            if "/rtl/" not in fields["f"]:
                continue
            source = fields["f"].split("/rtl/")[1]
            key = (source, fields["l"], fields["n"], fields["t"], fields.get("o", ""))
            if key not in hits:
                hits[key] = [0, spanned_lines(fields)]
            hits[key][0] += int(match.group(2))
    return hits


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    lines = {}
    branches = collections.defaultdict(lambda: [0, 0])
    for (source, _, _, kind, arm), (count, spanned) in read_points(sys.argv[1]).items():
        for line in spanned:
            lines[(source, line)] = lines.get((source, line), False) or count > 0
        if kind == "branch" or arm != "block":
            branches[source][0] += 1
            branches[source][1] += count > 0

    by_file = collections.defaultdict(lambda: [0, 0])
    for (source, _), covered in lines.items():
        by_file[source][0] += 1
        by_file[source][1] += covered

    print(f"{'file':22} {'lines':>11} {'branches':>11}")
    for source in sorted(by_file):
        line_total, line_covered = by_file[source]
        branch_total, branch_covered = branches[source]
        print(f"{source:22} {line_covered:>5}/{line_total:<5} {branch_covered:>5}/{branch_total:<5}")
    print(f"{'all':22} {sum(v[1] for v in by_file.values()):>5}/{sum(v[0] for v in by_file.values()):<5} "
          f"{sum(v[1] for v in branches.values()):>5}/{sum(v[0] for v in branches.values()):<5}")


if __name__ == "__main__":
    main()
