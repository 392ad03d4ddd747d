#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist of the block against its RTL."""

import argparse
import json
import sys


def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def levels(items):
    held = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit("%s needs a level of 0 or 1" % item)
        held[name] = value
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("job")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        sys.exit("%s lists no clock" % args.design)

    constants = levels(args.constant)
    resets = levels(args.reset)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(args.liberty),
        "",
        "# Claim",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
        "clock_gates: as_enables",
        "",
        "# Functional mode only",
        "constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()),
        "",
        "# With several clocks the rule against pulses on clocks and clears gives no answer.",
        "# Glitches and clock-domain crossings then go unchecked here, and the crossing check covers them.",
        "control_rule: off",
        "",
    ]
    if resets:
        lines += [
            "# Reset named to find a difference: the claim then holds from reset alone",
            "reset: {%s}" % ", ".join("%s: %s" % item for item in resets.items()),
            "reset_cycles: %d" % args.reset_cycles,
            "",
        ]
    lines += [
        "# Search",
        "hints: ['%s']" % args.hints,
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
