#!/usr/bin/env python3
"""Hold the flow's last stage to its targets: no router DRC violation, no unrouted net and no
negative slack, unless the sign-off pending list names the check."""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"check_flow: {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"check_flow: {path}:{number}: '{fields[1]}' is no number")
    return figures


def pending_keys(path, design):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                if key.startswith(design + ":"):
                    keys.add(key.split(":", 1)[1])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="stage figures of the last flow stage")
    parser.add_argument("--drc", required=True, help="router DRC report of the last stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--zero", nargs="*", default=[],
                        help="further figures that must be present and zero, such as loadless_nets")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    needed = ["setup_wns_ns", "hold_wns_ns", "route_drc", "unrouted_nets", "wiring_faults"] + args.zero
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"check_flow: {args.figures} lacks {' '.join(missing)}")

    with open(args.drc) as handle:
        report_count = len(re.findall(r"^violation type:", handle.read(), re.MULTILINE))
    if report_count != figures["route_drc"]:
        sys.exit(f"check_flow: the DRC report lists {report_count} violations, the figures {figures['route_drc']:.0f}")

    listed = pending_keys(args.pending, args.design)
    checks = [
        ("router DRC violations", figures["route_drc"] == 0, f"{figures['route_drc']:.0f}", "routing"),
        ("unrouted nets", figures["unrouted_nets"] == 0, f"{figures['unrouted_nets']:.0f}", "routing"),
        ("wiring faults", figures["wiring_faults"] == 0, f"{figures['wiring_faults']:.0f}", "routing"),
        ("setup WNS", figures["setup_wns_ns"] >= 0, f"{figures['setup_wns_ns']:.3f} ns", "slack"),
        ("hold WNS", figures["hold_wns_ns"] >= 0, f"{figures['hold_wns_ns']:.3f} ns", "slack"),
    ]
    for name in args.zero:
        checks.append((name.replace("_", " "), figures[name] == 0, f"{figures[name]:.0f}", name))
    failed = False
    for name, passed, value, key in checks:
        if passed:
            verdict = "pass"
        elif key in listed:
            verdict = f"fail, listed as {args.design}:{key}"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{name:24s} {value:>12s}  {verdict}")
    print("check_flow: FAIL" if failed else "check_flow: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
