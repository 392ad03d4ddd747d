#!/usr/bin/env python3
"""Counts logic cells and cell area from the synthesis cell report (report_cell_usage -flat)."""
import re
import sys

# Buffers, delay cells and ties carry no logic, as in the logic_cells figure of sign-off.
NO_LOGIC = re.compile(r"sg13g2_(buf|dlygate|tiehi|tielo)")


def main(path):
    cells = logic = macros = 0
    area = macro_area = 0.0
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, cell_area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            continue
        if name.startswith("RM_IHPSG13"):
            macros += count
            macro_area += cell_area
            continue
        cells += count
        area += cell_area
        if not NO_LOGIC.match(name):
            logic += count
    print(f"synth_cells {cells + macros}")
    print(f"logic_cells {logic + macros}")
    print(f"std_cells {cells}")
    print(f"cell_area_um2 {area:.0f}")
    print(f"macros {macros}")
    print(f"macro_area_um2 {macro_area:.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
