#!/usr/bin/env python3
"""Pictures of the static drop of each supply rail at 1.25 times the virus power, from sign-off's IR files."""
import argparse
import json
import os
import subprocess
import sys

import numpy

sys.dont_write_bytecode = True
from check_ir import CLOCK_CELL_LIMIT, POWER_SCALE, RAIL_LIMIT, STD_LEF, check_layout, clock_cells, read_def, \
    read_lef_pins, read_log, read_voltages, signoff_power

MICRONS_PER_PIXEL = 8.0
SCALE = 3
BAR_HEIGHT = 16
HEADER_HEIGHT = 70
FOOTER_HEIGHT = 24

# Colour scale from 0 to the rail limit, the same in every picture so that runs compare
STOPS = numpy.array([[0.0, 40, 40, 160], [0.25, 0, 150, 220], [0.5, 40, 190, 60], [0.75, 240, 210, 0],
                     [1.0, 220, 30, 20]])
OVER_LIMIT = (230, 0, 230)
EMPTY = (70, 70, 70)


def colours(values):
    channels = [numpy.interp(numpy.clip(values, 0, 1), STOPS[:, 0], STOPS[:, index]) for index in (1, 2, 3)]
    image = numpy.stack(channels, axis=-1).astype(numpy.uint8)
    image[values > 1] = OVER_LIMIT
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder that holds the ir check")
    parser.add_argument("--out", required=True, help="folder for NET.png")
    parser.add_argument("--label", default="", help="words for the title, such as 'before repair'")
    parser.add_argument("--workload", default="virus", help="the run that gave the power, for the title, such as 'BIST group 2'")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Inputs
    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        check_layout(args.signoff, args.def_file, report)
        layout = read_def(args.def_file)
        power = signoff_power(args.signoff, report, layout["rails"])
        rails = {}
        for net, use in layout["rails"].items():
            supply, _ = read_log(os.path.join(args.signoff, "ir", f"{net}.log"))
            rails[net] = (use, supply, read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv")))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read an input: {error!r}")
        print("ir_map: FAIL (unreadable input)")
        return 1
    die = layout["die"]
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    columns, rows = int(width_um / MICRONS_PER_PIXEL) + 1, int(height_um / MICRONS_PER_PIXEL) + 1
    cells, _ = clock_cells(layout, read_lef_pins(STD_LEF))
    # The ground rail's analysis gives 0 V as its supply, so shares are of the power rail's.
    full = max(supply for _, supply, _ in rails.values())

    # Worst clock-tree cell, both rails together
    per_cell = {}
    for net, (use, supply, pins) in rails.items():
        for inst in cells:
            drops = [supply - volts if use == "POWER" else volts for _, _, volts in pins.get(inst, [])]
            if drops:
                per_cell[inst] = per_cell.get(inst, 0.0) + POWER_SCALE * max(drops)
    clock_worst = max(per_cell.values(), default=None)

    failures = 0
    for net, (use, supply, pins) in rails.items():
        # Worst drop in each square of the map
        grid = numpy.full((rows, columns), numpy.nan)
        worst = (-1.0, 0.0, 0.0)
        for inst, entries in pins.items():
            for x, y, volts in entries:
                drop = POWER_SCALE * (supply - volts if use == "POWER" else volts)
                column = min(columns - 1, max(0, int((x - die[0]) / MICRONS_PER_PIXEL)))
                row = min(rows - 1, max(0, int((y - die[1]) / MICRONS_PER_PIXEL)))
                if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
                    grid[row, column] = drop
                if drop > worst[0]:
                    worst = (drop, x, y)
        limit = RAIL_LIMIT * full
        image = colours(numpy.nan_to_num(grid, nan=0.0) / limit)
        image[numpy.isnan(grid)] = EMPTY
        image = image[::-1]

        # Colour bar under the map
        bar = colours(numpy.tile(numpy.linspace(0, 1, columns), (BAR_HEIGHT, 1)))
        picture = numpy.concatenate([image, numpy.full((8, columns, 3), 255, numpy.uint8), bar])
        picture = picture.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
        raw = os.path.join(args.out, f"{net}.ppm")
        with open(raw, "wb") as output:
            output.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
            output.write(picture.tobytes())

        # Text and the worst point
        word = "drop" if use == "POWER" else "rise"
        point_x = SCALE * (worst[1] - die[0]) / MICRONS_PER_PIXEL
        point_y = HEADER_HEIGHT + SCALE * (rows - (worst[2] - die[1]) / MICRONS_PER_PIXEL)
        title = (f"{net} {word} at {POWER_SCALE} x {args.workload} power ({POWER_SCALE * power:.1f} mW from sign-off's "
                 f"{power:.1f} mW at {full:.2f} V){', ' + args.label if args.label else ''}")
        rail_line = (f"worst {1000 * worst[0]:.2f} mV ({100 * worst[0] / full:.3f}%) at ({worst[1]:.0f}, {worst[2]:.0f}) um, "
                   f"limit {1000 * limit:.1f} mV ({100 * RAIL_LIMIT:.0f}%)")
        clock_line = "no clock-tree cell found"
        if clock_worst is not None:
            clock_line = (f"clock-tree cells, VDD drop plus VSS rise: worst {1000 * clock_worst:.2f} mV "
                          f"({100 * clock_worst / full:.3f}%), limit {1000 * CLOCK_CELL_LIMIT * full:.1f} mV "
                          f"({100 * CLOCK_CELL_LIMIT:.1f}%)")
        width = SCALE * columns
        bar_y = HEADER_HEIGHT + SCALE * (rows + 8 + BAR_HEIGHT) + 4
        png = os.path.join(args.out, f"{net}.png")
        command = ["magick", raw, "-background", "white", "-gravity", "north", "-splice", f"0x{HEADER_HEIGHT}",
                   "-gravity", "south", "-splice", f"0x{FOOTER_HEIGHT}", "-gravity", "northwest",
                   "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "13",
                   "-annotate", "+6+6", title, "-annotate", "+6+26", rail_line, "-annotate", "+6+46", clock_line,
                   "-annotate", f"+2+{bar_y}", "0 mV",
                   "-annotate", f"+{width // 2 - 20}+{bar_y}", f"{500 * limit:.0f} mV",
                   "-annotate", f"+{width - 60}+{bar_y}", f"{1000 * limit:.0f} mV",
                   "-fill", "none", "-stroke", "white", "-strokewidth", "2",
                   "-draw", f"circle {point_x:.0f},{point_y:.0f} {point_x + 7:.0f},{point_y:.0f}", png]
        try:
            subprocess.run(command, check=True, timeout=120)
        except (OSError, subprocess.SubprocessError) as error:
            print(f"FAIL {net}: the picture was not written: {error}")
            failures += 1
            continue
        os.remove(raw)
        print(f"{png}: {net} worst {word} {1000 * worst[0]:.2f} mV at 1.25 times the power")
    print(f"ir_map: {'FAIL' if failures else 'PASS'} ({len(rails) - failures} pictures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
