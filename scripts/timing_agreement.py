#!/usr/bin/env python3
"""Flow against sign-off: worst endpoints of each mode, corner and side."""

import argparse
import csv
import json
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Sign-off's timing facts hold whole exception lines, which name every register of a clock
# where the shift constraints bound the crossings from registers.
csv.field_size_limit(sys.maxsize)
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def signoff_slacks(folder, mode, corner):
    facts = folder / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not facts.is_file():
        sys.exit(f"FAIL no sign-off timing facts at {facts}")
    slacks = {"max": {}, "min": {}}
    with facts.open() as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 6:
                sys.exit(f"FAIL unreadable slack line in {facts}: {row}")
            side, check, slack, endpoint = row[1], row[2], float(row[4]), row[5]
            if side in CHECKS and check in CHECKS[side]:
                known = slacks[side].get(endpoint)
                slacks[side][endpoint] = slack if known is None else min(known, slack)
    if not slacks["max"] or not slacks["min"]:
        sys.exit(f"FAIL no setup or hold slacks in {facts}")
    return slacks


def flow_slacks(path):
    if not path.is_file():
        sys.exit(f"FAIL no flow slack file {path}")
    slacks = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL unreadable line {number} of {path}")
            corner, side, endpoint, slack = fields
            known = slacks.setdefault((corner, side), {}).get(endpoint)
            value = float(slack)
            slacks[(corner, side)][endpoint] = value if known is None else min(known, value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--flow-dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.025)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--pending", type=Path, help="open items; a row timing_agreement lets a miss stand as open")
    args = parser.parse_args()

    rows = []
    summary = []
    for mode in args.modes:
        flow = {}
        for corner in CORNERS:
            flow.update(flow_slacks(args.flow_dir / f"{mode}.{corner}.tsv"))
        for corner in CORNERS:
            signoff = signoff_slacks(args.signoff, mode, corner)
            for side in ("max", "min"):
                worst = sorted(signoff[side].items(), key=lambda item: item[1])[: args.count]
                ours = flow.get((corner, side), {})
                differences = []
                for endpoint, slack in worst:
                    if endpoint not in ours:
                        sys.exit(f"FAIL {mode} {corner} {side}: {endpoint} ({slack:.4f} ns at sign-off) "
                                 "is missing from the flow's list")
                    difference = ours[endpoint] - slack
                    differences.append(difference)
                    rows.append([mode, corner, CHECKS[side][0], endpoint, f"{ours[endpoint]:.4f}",
                                 f"{slack:.4f}", f"{difference:+.4f}"])
                largest = max(abs(value) for value in differences)
                mean = sum(differences) / len(differences)
                summary.append((mode, corner, CHECKS[side][0], worst[0][1], mean, largest))

    if args.table:
        with args.table.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "corner", "check", "endpoint", "flow_ns", "signoff_ns", "difference_ns"])
            writer.writerows(rows)

    print(f"{'mode':6} {'corner':6} {'check':6} {'worst_ns':>9} {'mean_diff':>10} {'max_diff':>9}")
    misses = 0
    for mode, corner, check, worst, mean, largest in summary:
        mark = "" if largest <= args.limit else "  over"
        misses += largest > args.limit
        print(f"{mode:6} {corner:6} {check:6} {worst:9.4f} {mean:+10.4f} {largest:9.4f}{mark}")
    listed = False
    if args.pending:
        if not args.pending.is_file():
            sys.exit(f"FAIL no pending list {args.pending}")
        listed = any(line.split()[:1] == ["timing_agreement"] for line in args.pending.open())
    text = (f"{misses} of {len(summary)} lists differ by over {args.limit * 1000:.0f} ps "
            f"on their worst {args.count} endpoints")
    if misses and listed:
        print(f"timing_agreement: OPEN ({text}, listed in {args.pending})")
        return 0
    if not misses and listed:
        print(f"timing_agreement: FAIL (nothing misses under the pending row timing_agreement: remove the row)")
        return 1
    print(f"timing_agreement: {'PASS' if not misses else 'FAIL'} ({text})")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
