#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, against the standard-cell area of the layout."""
import argparse
import hashlib
import json
import os
import re
import sys

STD_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

# Limit (Truss-LSE requirements, Targets; architecture, Budgets)
HOLD_SHARE_LIMIT = 0.02

# The repair step names each buffer it inserts for hold hold<N>. A delay cell under any other
# name is counted too, since nothing but hold repair has a use for one.
HOLD_NAME = re.compile(r"hold\d+")
DELAY_MASTER = re.compile(r"sg13g2_dlygate\w+")

# Sign-off's own cell area must agree with ours to this share, or one of the two read the layout wrongly.
AGREEMENT = 0.005


def lef_cells(path):
    cells = {}
    name = None
    for line in open(path):
        if match := re.match(r"\s*MACRO\s+(\S+)", line):
            name = match[1]
            cells[name] = {"class": "", "area": None}
        elif name and (match := re.match(r"\s*CLASS\s+([^;]+);", line)):
            cells[name]["class"] = match[1].strip()
        elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
            cells[name]["area"] = float(match[1]) * float(match[2])
    return cells


def components(path):
    found = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = "rest"
            elif line.startswith("END DESIGN"):
                section = "end" if section == "rest" else section
            elif section == "components" and (match := re.match(r"\s*- (\S+) (\S+)", line)):
                found.append((match[1], match[2]))
    if section != "end":
        raise ValueError(f"{path} has no complete COMPONENTS section or ends early")
    return found


def signoff_cell_area(folder, layout):
    content = json.load(open(os.path.join(folder, "report.json")))
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if digest not in content["inputs"].values():
        raise ValueError(f"the sign-off run in {folder} judged another layout than {layout}")
    figure = content["checks"]["placement"]["figures"]["cell_area_um2"]["value"]
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder that holds the placement check")
    args = parser.parse_args()

    # Inputs
    try:
        cells = lef_cells(STD_LEF)
        placed = components(args.def_file)
        signoff_area = signoff_cell_area(args.signoff, args.def_file)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read an input: {error!r}")
        print("check_hold_buffers: FAIL (unreadable input)")
        return 1
    failures = []

    # Standard cells and hold cells
    standard = []
    unknown = set()
    for name, master in placed:
        if master.startswith("RM_IHPSG13"):
            continue
        if master not in cells or cells[master]["area"] is None:
            unknown.add(master)
            continue
        if cells[master]["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        standard.append((name, master))
    if unknown:
        failures.append(f"{len(unknown)} masters not in the cell LEF, such as {sorted(unknown)[0]}")
    if not standard:
        failures.append("the layout holds no standard cells")
    cell_area = sum(cells[master]["area"] for _, master in standard)
    named = [(name, master) for name, master in standard if HOLD_NAME.fullmatch(name.replace("\\", ""))]
    delay = [(name, master) for name, master in standard
             if DELAY_MASTER.fullmatch(master) and not HOLD_NAME.fullmatch(name.replace("\\", ""))]
    named_area = sum(cells[master]["area"] for _, master in named)
    delay_area = sum(cells[master]["area"] for _, master in delay)
    hold_area = named_area + delay_area
    share = hold_area / cell_area if cell_area else 0.0

    # Sign-off's figure
    if cell_area and abs(signoff_area - cell_area) > AGREEMENT * cell_area:
        failures.append(f"standard-cell area {cell_area:.0f} um2 differs from sign-off's {signoff_area:.0f} um2")

    # Figures
    masters = {}
    for _, master in named + delay:
        masters[master] = masters.get(master, 0) + 1
    print(f"layout {args.def_file}: {len(standard)} standard cells looked at, {cell_area:.0f} um2 "
          f"(sign-off's placement check: {signoff_area:.0f} um2)")
    print(f"cells named by hold repair: {len(named)}, {named_area:.0f} um2")
    print(f"delay cells under other names: {len(delay)}, {delay_area:.0f} um2")
    print(f"by master: {', '.join(f'{master} {count}' for master, count in sorted(masters.items())) or 'none'}")
    print(f"hold cells: {len(named) + len(delay)}, {hold_area:.0f} um2, {100 * share:.3f}% of the standard-cell area "
          f"(limit {100 * HOLD_SHARE_LIMIT:.0f}%)")
    if share >= HOLD_SHARE_LIMIT:
        failures.append(f"hold cells take {100 * share:.3f}% of the standard-cell area, limit {100 * HOLD_SHARE_LIMIT:.0f}%")

    for failure in failures:
        print("FAIL", failure)
    print(f"check_hold_buffers: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
