#!/usr/bin/env python3
"""ImageMagick draw arguments that box each spare cluster of the stage's list on the layout picture."""
import argparse
import collections

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spares", help="the spare stage's list: cluster kind place instance cell x_um y_um")
parser.add_argument("--height", type=float, required=True, help="die height in um, one pixel a micron")
parser.add_argument("--margin", type=float, default=12.0)
args = parser.parse_args()

boxes = collections.defaultdict(list)
with open(args.spares) as stream:
    stream.readline()
    for line in stream:
        cluster, _, _, _, _, x, y = line.split("\t")
        boxes[cluster].append((float(x), float(y)))
draws = []
for points in boxes.values():
    left = min(x for x, _ in points) - args.margin
    right = max(x for x, _ in points) + 17 + args.margin
    bottom = min(y for _, y in points) - args.margin
    top = max(y for _, y in points) + 3.78 + args.margin
    draws.append(f"rectangle {left:.0f},{args.height - top:.0f} {right:.0f},{args.height - bottom:.0f}")
print(" ".join(f"-draw '{draw}'" for draw in draws))
