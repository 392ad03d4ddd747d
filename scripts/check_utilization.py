#!/usr/bin/env python3
"""Core utilization and the density of the floorplan's regions in a truss_lse layout."""
import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STD_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEF = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# Limits (Truss-LSE requirements, Size and Floorplan and supply)
DIE_LIMIT_UM2 = 7.0e6
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MARGIN_UM = 10.0
START_UTILIZATION = 0.62
START_TOLERANCE = 0.005

# Estimates (Truss-LSE architecture, Floorplan; design review, R9)
SOUTH_BAND_UM = 765.0
SOUTH_BAND_START_DENSITY = 0.53
SOUTH_BAND_REVIEW_FAULT = 0.88

# Our figures and sign-off's must agree this closely, or one of the two read the layout wrongly.
AGREEMENT_POINTS = 0.5


def lef_cells(paths):
    cells = {}
    name = None
    for path in paths:
        for line in open(path):
            if match := re.match(r"\s*(?:MACRO|SITE)\s+(\S+)\s*$", line):
                name = match[1]
                cells[name] = {"class": "", "size": None}
            elif name and (match := re.match(r"\s*CLASS\s+([^;]+);", line)):
                cells[name]["class"] = match[1].strip()
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                cells[name]["size"] = (float(match[1]), float(match[2]))
    return cells


def read_def(path):
    layout = {"rows": [], "components": []}
    section = None
    with open(path) as text:
        for line in text:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                layout["units"] = int(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                layout["die"] = tuple(int(value) for value in match.groups())
            elif match := re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line):
                layout["rows"].append((match[1], int(match[2]), int(match[3]), int(match[4]) * int(match[5])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = "done"
            elif section == "components" and (match := re.match(
                    r"\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)):
                layout["components"].append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
            elif section == "components" and re.match(r"\s*- \S+ \S+", line):
                raise ValueError(f"component not placed: {line.strip()}")
            elif line.startswith("END DESIGN") and section == "done":
                section = "end"
    if section != "end" or "units" not in layout or "die" not in layout or not layout["rows"]:
        raise ValueError(f"{path} lacks its units, die area, rows or a complete COMPONENTS section, or ends early")
    return layout


def synthesized_area(path, cells, twins):
    cell_area = macro_area = 0.0
    count = 0
    for line in open(path):
        if match := re.match(r"\s+(sg13g2_\w+|RM_IHPSG13\w+)\s+\S+\s*\(", line):
            master = twins.get(match[1], match[1])
            width, height = cells[master]["size"]
            if master.startswith("RM_IHPSG13"):
                macro_area += width * height
            else:
                cell_area += width * height
            count += 1
    if not count:
        raise ValueError(f"no cells in {path}")
    return cell_area, macro_area, count


def signoff_placement(folder, layout):
    report = json.load(open(os.path.join(folder, "report.json")))
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if digest not in report["inputs"].values():
        raise ValueError(f"the sign-off run in {folder} judged another layout than {layout}")
    figures = report["checks"]["placement"]["figures"]
    return {name: figure["value"] for name, figure in figures.items()}


def clip(box, region):
    x0, y0 = max(box[0], region[0]), max(box[1], region[1])
    x1, y1 = min(box[2], region[2]), min(box[3], region[3])
    return max(0.0, x1 - x0) * max(0.0, y1 - y0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder that holds the placement check")
    parser.add_argument("--synth", required=True, help="the synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    # Inputs
    try:
        cells = lef_cells([STD_LEF] + [os.path.join(SRAM_LEF, name + ".lef") for name in SRAMS])
        layout = read_def(args.def_file)
        setup = open(os.path.join(ROOT, "flow/truss_lse/setup.tcl")).read()
        twins = dict(re.findall(r"(sg13g2_\w+) (sg13g2_s\w+)", re.search(r"set scan_twins \{(.*?)\}", setup, re.S)[1]))
        start_cells, start_macros, start_count = synthesized_area(args.synth, cells, twins)
        signoff = signoff_placement(args.signoff, args.def_file)
        core_width, core_height = float(signoff["core_width_um"]), float(signoff["core_height_um"])
        signoff_utilization = float(signoff["utilisation_pct"])
        row_height = cells[layout["rows"][0][0]]["size"][1]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read an input: {error!r}")
        print("check_utilization: FAIL (unreadable input)")
        return 1
    failures = []
    units = layout["units"]
    um = lambda value: value / units

    # Core boxes
    # The floorplan draws the core 10 um inside the die and then takes the rows out of the
    # supply bands along the north and south edges. Sign-off's core is the box of the rows
    # that remain, which DEF does not carry, so it is taken from sign-off's core size, centred
    # in the die, and every row must then lie inside it.
    die = [um(value) for value in layout["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    drawn_area = (die_width - 2 * MARGIN_UM) * (die_height - 2 * MARGIN_UM)
    margin_x, margin_y = (die_width - core_width) / 2, (die_height - core_height) / 2
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    rows = [(um(x), um(y), um(x) + um(length), um(y) + row_height) for _, x, y, length in layout["rows"]]
    outside = [row for row in rows if row[0] < core[0] - 0.01 or row[2] > core[2] + 0.01
               or row[1] < core[1] - 0.01 or row[3] > core[3] + 0.01]
    if outside:
        failures.append(f"{len(outside)} rows lie outside the core box taken from sign-off's core size")

    # Cells and macros
    standard, macros, unknown = [], [], set()
    for name, master, x, y, orient in layout["components"]:
        if master not in cells or cells[master]["size"] is None:
            unknown.add(master)
            continue
        if cells[master]["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (um(x), um(y), um(x) + width, um(y) + height)
        (macros if master.startswith("RM_IHPSG13") else standard).append((name, master, box))
    if unknown:
        failures.append(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    if len(macros) != 23 or not standard:
        failures.append(f"the layout holds {len(macros)} SRAMs and {len(standard)} standard cells")
        for failure in failures:
            print("FAIL", failure)
        print("check_utilization: FAIL (layout incomplete)")
        return 1
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    cell_area = sum(area(box) for _, _, box in standard)
    macro_area = sum(area(box) for _, _, box in macros)
    core_area = core_width * core_height
    utilization = (cell_area + macro_area) / core_area
    start_utilization = (start_cells + start_macros) / drawn_area
    drawn_utilization = (cell_area + macro_area) / drawn_area

    # Regions of the floorplan, found from the macros
    def group(master_prefix):
        return [box for _, master, box in macros if master.startswith(master_prefix)]

    buffers = group("RM_IHPSG13_1P_256x32")
    banks = group("RM_IHPSG13_1P_512x32")
    middle = (core[0] + core[2]) / 2
    west = [box for box in banks if box[2] <= middle]
    east = [box for box in banks if box[0] >= middle]
    if len(buffers) != 6 or len(west) != 8 or len(east) != 8:
        failures.append(f"{len(buffers)} line buffers and {len(west)} west and {len(east)} east banks, not 6, 8 and 8")
        west = west or banks[:1]
        east = east or banks[-1:]
        buffers = buffers or banks[:1]
    buffer_bottom = min(box[1] for box in buffers)
    group_top = max(box[3] for box in west + east)
    group_bottom = min(box[1] for box in west + east)
    west_box = (min(b[0] for b in west), group_bottom, max(b[2] for b in west), group_top)
    east_box = (min(b[0] for b in east), group_bottom, max(b[2] for b in east), group_top)
    regions = [
        ("north strip", (core[0], buffer_bottom, core[2], core[3])),
        ("front-end band", (core[0], group_top, core[2], buffer_bottom)),
        ("west bank group", west_box),
        ("centre", (west_box[2], group_bottom, east_box[0], group_top)),
        ("east bank group", east_box),
        ("south band", (core[0], core[1], core[2], group_bottom)),
    ]

    # Density by region: standard cells by their centre, over the row area in the region
    print(f"layout {args.def_file}")
    print(f"{'region':16s} {'x0':>7s} {'y0':>7s} {'x1':>7s} {'y1':>7s} {'rows um2':>10s} {'cells um2':>10s} "
          f"{'macros um2':>10s} {'density':>8s} {'util':>6s}")
    figures = {}
    for label, region in regions:
        row_area = sum(clip(row, region) for row in rows)
        inside = sum(area(box) for _, _, box in standard
                     if region[0] <= (box[0] + box[2]) / 2 < region[2] and region[1] <= (box[1] + box[3]) / 2 < region[3])
        macro_inside = sum(clip(box, region) for _, _, box in macros)
        density = inside / row_area if row_area else 0.0
        share = (inside + macro_inside) / area(region) if area(region) else 0.0
        figures[label] = (density, region)
        print(f"{label:16s} {region[0]:7.0f} {region[1]:7.0f} {region[2]:7.0f} {region[3]:7.0f} {row_area:10.0f} "
              f"{inside:10.0f} {macro_inside:10.0f} {100 * density:7.1f}% {100 * share:5.1f}%")

    # Against the architecture
    south_density, south_box = figures["south band"]
    south_height = south_box[3] - south_box[1]
    aspect = die_width / die_height
    print(f"die {die_width:.1f} x {die_height:.1f} um = {die_width * die_height / 1e6:.3f} mm2, aspect {aspect:.3f} "
          f"(limits 7 mm2 and 3:2 within 1%)")
    print(f"starting utilization {100 * start_utilization:.1f}% from {start_count} synthesized cells with scan "
          f"flops and SRAMs over the drawn core of {drawn_area:.0f} um2 (limit {100 * START_UTILIZATION:.0f}%)")
    print(f"core utilization {100 * utilization:.1f}%, {cell_area:.0f} um2 of standard cells and {macro_area:.0f} um2 "
          f"of SRAMs over the rows' core of {core_area:.0f} um2 (sign-off's placement check: {signoff_utilization:.1f}%), "
          f"{100 * drawn_utilization:.1f}% over the drawn core")
    print(f"south band {south_height:.0f} um high (estimate {SOUTH_BAND_UM:.0f} um), density {100 * south_density:.1f}% "
          f"(estimate at the start {100 * SOUTH_BAND_START_DENSITY:.0f}%, the review's failing case "
          f"{100 * SOUTH_BAND_REVIEW_FAULT:.0f}% after the tree and repair)")
    if die_width * die_height > DIE_LIMIT_UM2:
        failures.append(f"die area {die_width * die_height:.0f} um2 is over 7 mm2")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"die aspect {aspect:.3f} east-west to north-south, not 3:2")
    if start_utilization > START_UTILIZATION + START_TOLERANCE:
        failures.append(f"starting utilization {100 * start_utilization:.1f}% is over {100 * START_UTILIZATION:.0f}%")
    if abs(100 * utilization - signoff_utilization) > AGREEMENT_POINTS:
        failures.append(f"core utilization {100 * utilization:.1f}% differs from sign-off's {signoff_utilization:.1f}%")

    for failure in failures:
        print("FAIL", failure)
    print(f"check_utilization: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
