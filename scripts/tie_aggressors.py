#!/usr/bin/env python3
"""Spare tie nets that couple to timing-critical nets, from an extracted SPEF.

Reads the coupling capacitors of the SPEF, sums those between each spare tie net
(spare_<cluster>_tie_<n>) and the listed critical nets, and writes the tie nets whose sum
reaches the bound, worst first, with the critical net they couple to most. Fails on a SPEF
without a name map, a capacitance unit or tie nets, and on a critical net list that names
no net of the SPEF.
"""
import argparse
import re
import sys

TIE = re.compile(r"spare_\d+_tie_\d+$")
UNITS = {"PF": 1e3, "FF": 1.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("critical", help="critical nets, one a line")
    parser.add_argument("--min-ff", type=float, default=0.5, help="coupling to critical nets that makes an aggressor, fF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.critical) as stream:
        critical_names = {line.strip() for line in stream if line.strip()}

    # First pass: the name map, the unit and the net of every pin node
    names = {}
    scale = None
    pin_net = {}
    net = None
    with open(args.spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                if unit.upper() not in UNITS:
                    sys.exit(f"tie aggressors: unknown capacitance unit {unit} in {args.spef}")
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*I ") or line.startswith("*P "):
                pin_net[line.split()[1]] = net
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")

    def net_of(node):
        return pin_net.get(node) or node.split(":")[0]

    # Second pass: coupling capacitors between a tie net and a critical net, each once
    couplings = {}
    in_caps = False
    with open(args.spef) as stream:
        for line in stream:
            if line.startswith("*"):
                in_caps = line.startswith("*CAP")
                continue
            if not in_caps:
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].startswith("*"):
                continue
            first, second = net_of(fields[1]), net_of(fields[2])
            if first == second:
                continue
            first_name, second_name = names.get(first, first), names.get(second, second)
            for tie, other in ((first_name, second_name), (second_name, first_name)):
                if TIE.match(tie) and other in critical_names:
                    couplings[(tie, other, *sorted((fields[1], fields[2])))] = float(fields[3])
    if scale is None or not names:
        sys.exit(f"tie aggressors: {args.spef} has no capacitance unit or no name map")
    if not any(TIE.match(name) for name in names.values()):
        sys.exit(f"tie aggressors: {args.spef} holds no spare tie nets")
    known = critical_names & set(names.values())
    if critical_names and not known:
        sys.exit(f"tie aggressors: no net of {args.critical} is in {args.spef}")

    totals = {}
    for (tie, other, _, _), value in couplings.items():
        by_net = totals.setdefault(tie, {})
        by_net[other] = by_net.get(other, 0.0) + value * scale
    rows = []
    for tie, by_net in totals.items():
        total = sum(by_net.values())
        if total >= args.min_ff:
            worst = max(by_net, key=by_net.get)
            rows.append((total, tie, worst, by_net[worst]))
    rows.sort(reverse=True)
    with open(args.out, "w") as stream:
        for total, tie, worst, value in rows:
            stream.write(f"{tie}\t{total:.2f}\t{worst}\t{value:.2f}\n")
    print(f"tie aggressors: {len(rows)} tie nets couple {args.min_ff} fF or more to {len(known)} critical nets"
          + (f", the most {rows[0][1]} with {rows[0][0]:.2f} fF" if rows else ""))


if __name__ == "__main__":
    main()
