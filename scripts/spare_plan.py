#!/usr/bin/env python3
"""Spare clusters for the routed layout: how many, where, and each cell's free site.

Clusters are shared over tiles by their logic, two go in each bank pin channel, and more are
added until every logic cell is within reach of a complete cluster. Each cluster's cells are
packed into the free row segments of the nearest window that holds them all, so no cell of
the layout moves.
"""
import argparse
import bisect
import sys

import numpy


def read_table(path, columns):
    rows = []
    with open(path) as stream:
        header = stream.readline().split()
        if header != columns:
            sys.exit(f"spare plan: {path} has columns {header}, expected {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != len(columns):
                sys.exit(f"spare plan: {path} line {number} has {len(fields)} fields")
            rows.append(fields)
    return rows


class FreeRows:
    """Free intervals of each row, in database units, taken as cells are packed."""

    def __init__(self, rows, blocked, site):
        self.site = site
        segments = {}
        for name, y, orient, x_low, x_high in rows:
            segments.setdefault(int(y), []).append((int(x_low), int(x_high), orient))
        self.ys = sorted(segments)
        self.height = min(b - a for a, b in zip(self.ys, self.ys[1:]) if b > a)
        taken = {y: [] for y in self.ys}
        for x_low, y_low, x_high, y_high in blocked:
            first = bisect.bisect_right(self.ys, y_low - self.height)
            for y in self.ys[first:]:
                if y >= y_high:
                    break
                taken[y].append((x_low, x_high))
        self.free = {}
        for y in self.ys:
            intervals = sorted(taken[y])
            free = []
            for start, end, orient in sorted(segments[y]):
                cursor = start
                for x_low, x_high in intervals:
                    if x_low >= end:
                        break
                    if x_high <= cursor:
                        continue
                    if x_low > cursor:
                        free.append((cursor, x_low, orient))
                    cursor = max(cursor, x_high)
                if cursor < end:
                    free.append((cursor, end, orient))
            self.free[y] = free

    def give(self, y, x_low, x_high, orient):
        self.free[y] = sorted(self.free[y] + [(x_low, x_high, orient)])

    def take(self, y, x_low, x_high):
        kept = []
        for start, end, orient in self.free[y]:
            if end <= x_low or start >= x_high:
                kept.append((start, end, orient))
                continue
            if start < x_low:
                kept.append((start, x_low, orient))
            if end > x_high:
                kept.append((x_high, end, orient))
        self.free[y] = kept

    def nearest(self, width, x, y, reach, allowed=None):
        """The free site nearest (x, y) that holds a cell of this width, taken; or None."""
        best = None
        for row in self.ys:
            if abs(row + self.height / 2 - y) > reach:
                continue
            for start, end, orient in self.free[row]:
                start = start + (-start % self.site)
                if end - start < width:
                    continue
                cell_x = min(max(x - width / 2, start), end - width)
                cell_x = int(cell_x - (cell_x - start) % self.site)
                distance = abs(cell_x + width / 2 - x) + abs(row + self.height / 2 - y)
                if distance <= reach and (best is None or distance < best[0]) and (allowed is None or allowed(width, cell_x, row)):
                    best = (distance, cell_x, row, orient)
        if best is None:
            return None
        _, cell_x, row, orient = best
        self.take(row, cell_x, cell_x + width)
        return (cell_x, row, orient)

    def pack(self, widths, centre_x, centre_y, width, rows, allowed=None):
        """First fit, widest cell first, in a window; returns [(x, y, orient)] or None."""
        half = rows * self.height / 2
        first = bisect.bisect_left(self.ys, centre_y - half)
        x_low = centre_x - width / 2
        x_high = centre_x + width / 2
        space = []
        for y in self.ys[first:]:
            if y + self.height > centre_y + half:
                break
            for start, end, orient in self.free[y]:
                if end <= x_low or start >= x_high:
                    continue
                start = max(start, x_low)
                end = min(end, x_high)
                start = start + (-start % self.site)
                if end - start >= self.site:
                    space.append([start, end, orient, y, abs(y + self.height / 2 - centre_y) + abs((start + end) / 2 - centre_x)])
        if sum(segment[1] - segment[0] for segment in space) < sum(widths):
            return None
        space.sort(key=lambda segment: segment[4])
        places = [None] * len(widths)
        for index in sorted(range(len(widths)), key=lambda index: -widths[index]):
            for segment in space:
                if segment[1] - segment[0] >= widths[index] and (allowed is None or allowed(widths[index], segment[0], segment[3])):
                    places[index] = (int(segment[0]), segment[3], segment[2])
                    segment[0] += widths[index]
                    break
            else:
                return None
        return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="logic cells: name x y (centres, database units)")
    parser.add_argument("channels", help="bank pin channels: name x_low y_low x_high y_high (database units)")
    parser.add_argument("rows", help="rows: name y orient x_low x_high (database units)")
    parser.add_argument("blocked", help="placed cells and hard blockages: x_low y_low x_high y_high")
    parser.add_argument("cluster", help="cluster cells: short master count width (database units)")
    parser.add_argument("leaves", help="clock leaves that may take spare flops: name x y room (database units)")
    parser.add_argument("--leaf-reach", type=float, default=60.0, help="farthest a spare flop may lie from its leaf, um")
    parser.add_argument("--die", nargs=2, type=int, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--site", type=int, default=480)
    parser.add_argument("--tile", type=float, default=200.0, help="um")
    parser.add_argument("--cells-per-cluster", type=float, default=1000.0)
    parser.add_argument("--reach", type=float, default=250.0, help="distance rule, Manhattan um")
    parser.add_argument("--margin", type=float, default=5.0, help="um kept from the reach")
    parser.add_argument("--window", type=float, default=30.0, help="side of a cluster's box, um")
    parser.add_argument("--search", type=float, default=150.0, help="farthest window centre from the target, um")
    parser.add_argument("--tie-reach", type=float, default=40.0,
                        help="farthest a spare flop may lie from its cluster's other cells and still share their ties, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    dbu = args.dbu

    logic = read_table(args.cells, ["name", "x", "y"])
    if not logic:
        sys.exit("spare plan: no logic cells")
    names = [row[0] for row in logic]
    points = numpy.array([[int(row[1]), int(row[2])] for row in logic], dtype=float)
    channels = [(row[0], *map(int, row[1:])) for row in read_table(args.channels, ["name", "x_low", "y_low", "x_high", "y_high"])]
    if len(channels) != 4:
        sys.exit(f"spare plan: {len(channels)} bank pin channels, 4 expected")
    rows = [(row[0], row[1], row[2], row[3], row[4]) for row in read_table(args.rows, ["name", "y", "orient", "x_low", "x_high"])]
    blocked = [tuple(map(int, row)) for row in read_table(args.blocked, ["x_low", "y_low", "x_high", "y_high"])]
    members = []
    for short, master, count, width in read_table(args.cluster, ["short", "master", "count", "width"]):
        for number in range(1, int(count) + 1):
            members.append((short, master, number, int(width)))
    widths = [member[3] for member in members]
    free = FreeRows(rows, blocked, args.site)
    flop_width = max(widths)

    # Spare flops go only where a clock leaf with room lies near, so that the new clock branch
    # stays short and keeps the leaf's slew.
    leaf_rows = read_table(args.leaves, ["name", "x", "y", "room"])
    leaf_names = [row[0] for row in leaf_rows]
    leaf_places = numpy.array([[int(row[1]), int(row[2])] for row in leaf_rows], dtype=float)
    leaf_room = numpy.array([int(row[3]) for row in leaf_rows])
    leaf_reach = args.leaf_reach * dbu

    def leaf_distances(x, y):
        distance = numpy.abs(leaf_places[:, 0] - x) + numpy.abs(leaf_places[:, 1] - y)
        return numpy.where(leaf_room > 0, distance, numpy.inf)

    def near_leaf(width, x, y):
        if width < flop_width:
            return True
        return leaf_distances(x + width / 2, y + free.height / 2).min() <= leaf_reach

    def take_leaf(x, y, width):
        distances = leaf_distances(x + width / 2, y + free.height / 2)
        index = int(numpy.argmin(distances))
        leaf_room[index] -= 1
        return leaf_names[index], distances[index]

    clusters = []
    leaves_of = {}

    # Ties of their own for far flops
    # A flop's four tied inputs go to four tie nets, so every tie net of a cluster reaches every
    # flop. Where a flop lies far from the other cells, those nets ran the whole spread beside
    # the logic's wires, and their coupling cost the crossbar's bank address paths up to 45 ps.
    # A flop beyond the tie reach therefore takes a group of ties beside it (shared with the
    # cluster's other flop where the two lie close), and the cluster's own ties serve the rest.
    tie_members = [member for member in members if member[0] == "tielo"]
    tie_master, tie_width = tie_members[0][1], tie_members[0][3]
    extra_ties = {}
    group_of = {}

    def local_ties(number, places):
        centres = [(x + width / 2, y + free.height / 2) for (_, _, _, width), (x, y, _) in zip(members, places) if width != flop_width]
        centre_x = sum(x for x, _ in centres) / len(centres)
        centre_y = sum(y for _, y in centres) / len(centres)
        reach = args.tie_reach * dbu
        groups = []
        for (short, master, count, width), (x, y, _) in zip(members, places):
            if width != flop_width:
                continue
            flop_x, flop_y = x + width / 2, y + free.height / 2
            if abs(flop_x - centre_x) + abs(flop_y - centre_y) <= reach:
                continue
            for group in groups:
                if abs(group[1] - flop_x) + abs(group[2] - flop_y) <= reach:
                    group[0].append((short, count))
                    break
            else:
                groups.append([[(short, count)], flop_x, flop_y])
        count = len(tie_members)
        for index, (keys, group_x, group_y) in enumerate(groups, 1):
            for short, flop_count in keys:
                group_of[(number, short, flop_count)] = index
            for _ in tie_members:
                site = free.nearest(tie_width, group_x, group_y, 4 * int(args.search * dbu))
                if site is None:
                    sys.exit(f"spare plan: no free site for a tie beside cluster {number}'s far flops")
                count += 1
                extra_ties.setdefault(number, []).append((f"tielo_{count}", tie_master, site, index))

    def assign_leaves(number, places, x, y):
        """Takes a leaf for each flop; a flop whose near leaf the other one took moves to a gap
        near another leaf."""
        for index, ((short, master, count, width), (cell_x, cell_y, orient)) in enumerate(zip(members, places)):
            if width != flop_width:
                continue
            distances = leaf_distances(cell_x + width / 2, cell_y + free.height / 2)
            if distances.min() > leaf_reach:
                free.give(cell_y, cell_x, cell_x + width, orient)
                site = free.nearest(width, x, y, 4 * int(args.search * dbu), near_leaf)
                if site is None:
                    sys.exit(f"spare plan: no free gap near a clock leaf for cluster {number}'s {short}_{count}")
                places[index] = site
                cell_x, cell_y, orient = site
            leaves_of[(number, short, count)] = take_leaf(cell_x, cell_y, width)[0]

    def place(kind, where, x, y):
        """Packs a cluster in the nearest window that holds it; returns its centre."""
        step = 5 * dbu
        reach = int(args.search * dbu)
        candidates = [(x + dx, y + dy) for dx in range(-reach, reach + 1, step) for dy in range(-reach, reach + 1, free.height)]
        candidates.sort(key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        # Where the rows are full, as in the pin channels, the box widens in steps.
        for window in (args.window, 1.5 * args.window, 2 * args.window, 3 * args.window, 4 * args.window):
            rows_in_window = max(2, round(window * dbu / free.height))
            for centre_x, centre_y in candidates:
                places = free.pack(widths, centre_x, centre_y, window * dbu, rows_in_window, near_leaf)
                if places is None:
                    continue
                for (cell_x, cell_y, orient), width in zip(places, widths):
                    free.take(cell_y, cell_x, cell_x + width)
                number = len(clusters)
                assign_leaves(number, places, x, y)
                local_ties(number, places)
                clusters.append((number, kind, where, places, window))
                centres = numpy.array([[cell_x + width / 2, cell_y + free.height / 2] for (cell_x, cell_y, _), width in zip(places, widths)])
                return centres.mean(axis=0)
        # Rows that hold the small cells but no gap for the flops: the flops take the nearest
        # gaps that hold them, and the record gives the cluster's spread.
        large = sorted(range(len(widths)), key=lambda index: -widths[index])[:2]
        small = [index for index in range(len(widths)) if index not in large]
        for centre_x, centre_y in candidates:
            places = free.pack([widths[index] for index in small], centre_x, centre_y, args.window * dbu,
                               max(2, round(args.window * dbu / free.height)))
            if places is not None:
                break
        else:
            sys.exit(f"spare plan: no free window for a {kind} cluster ({where}) near ({x / dbu:.1f}, {y / dbu:.1f}) um")
        all_places = [None] * len(widths)
        for index, (cell_x, cell_y, orient) in zip(small, places):
            free.take(cell_y, cell_x, cell_x + widths[index])
            all_places[index] = (cell_x, cell_y, orient)
        for index in large:
            site = free.nearest(widths[index], x, y, 4 * reach, near_leaf)
            if site is None:
                sys.exit(f"spare plan: no free gap for a {widths[index] / dbu} um cell near ({x / dbu:.1f}, {y / dbu:.1f}) um")
            all_places[index] = site
        number = len(clusters)
        assign_leaves(number, all_places, x, y)
        local_ties(number, all_places)
        clusters.append((number, kind, where, all_places, None))
        centres = numpy.array([[cell_x + width / 2, cell_y + free.height / 2] for (cell_x, cell_y, _), width in zip(all_places, widths)])
        return centres.mean(axis=0)

    # Tiles and their share
    tile = args.tile * dbu
    columns = max(1, round(args.die[0] / tile))
    rows_of_tiles = max(1, round(args.die[1] / tile))
    tile_width = args.die[0] / columns
    tile_height = args.die[1] / rows_of_tiles
    column = numpy.minimum((points[:, 0] // tile_width).astype(int), columns - 1)
    row = numpy.minimum((points[:, 1] // tile_height).astype(int), rows_of_tiles - 1)
    tile_of = column * rows_of_tiles + row
    counts = numpy.bincount(tile_of, minlength=columns * rows_of_tiles)
    total = max(1, round(len(points) / args.cells_per_cluster))
    quota = counts * total / len(points)
    share = numpy.floor(quota).astype(int)
    for index in numpy.argsort(-(quota - share), kind="stable")[: total - share.sum()]:
        share[index] += 1

    centres = []

    # A tile with several clusters splits its logic into equal bands across its longer side.
    for index in numpy.nonzero(share)[0]:
        inside = points[tile_of == index]
        axis = 0 if numpy.ptp(inside[:, 0]) >= numpy.ptp(inside[:, 1]) else 1
        ordered = inside[numpy.argsort(inside[:, axis], kind="stable")]
        for part in numpy.array_split(ordered, share[index]):
            centres.append(place("tile", f"x{index // rows_of_tiles}_y{index % rows_of_tiles}", *part.mean(axis=0)))

    # Bank pin channels: two each, a quarter and three quarters along
    for name, x_low, y_low, x_high, y_high in channels:
        for fraction in (0.25, 0.75):
            centres.append(place("channel", name, x_low + fraction * (x_high - x_low), (y_low + y_high) / 2))

    # Distance rule: a cluster goes to the uncovered cells near the worst one, until none is left
    reach = (args.reach - args.margin) * dbu
    sites = numpy.array(centres)
    best = numpy.min(numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1]), axis=1)
    while best.max() > reach:
        worst = int(numpy.argmax(best))
        uncovered = best > reach
        near = uncovered & (numpy.abs(points[:, 0] - points[worst, 0]) + numpy.abs(points[:, 1] - points[worst, 1]) <= reach)
        target = points[near].mean(axis=0)
        if abs(target[0] - points[worst, 0]) + abs(target[1] - points[worst, 1]) > reach / 2:
            target = points[worst]
        centre = place("distance", f"near_{names[worst]}", *target)
        best = numpy.minimum(best, numpy.abs(points[:, 0] - centre[0]) + numpy.abs(points[:, 1] - centre[1]))

    with open(args.out, "w") as stream:
        # group: 0 for the cells that share the cluster's own ties, else the far flops' tie group
        stream.write("cluster\tkind\tplace\tcell\tmaster\tx\ty\torient\tleaf\tgroup\n")
        for number, kind, where, places, _ in clusters:
            for (short, master, count, width), (x, y, orient) in zip(members, places):
                leaf = leaves_of[(number, short, count)] if (number, short, count) in leaves_of else "-"
                group = group_of.get((number, short, count), 0)
                stream.write(f"{number}\t{kind}\t{where}\t{short}_{count}\t{master}\t{x}\t{y}\t{orient}\t{leaf}\t{group}\n")
            for cell, master, (x, y, orient), group in extra_ties.get(number, []):
                stream.write(f"{number}\t{kind}\t{where}\t{cell}\t{master}\t{x}\t{y}\t{orient}\t-\t{group}\n")
    kinds = {kind: sum(1 for cluster in clusters if cluster[1] == kind) for kind in ("tile", "channel", "distance")}
    print(f"spare plan: {len(points)} logic cells, {columns} x {rows_of_tiles} tiles of {tile_width / dbu:.1f} x {tile_height / dbu:.1f} um, "
          f"{len(clusters)} clusters ({kinds['tile']} by tile, {kinds['channel']} in channels, {kinds['distance']} by distance), "
          f"worst distance to a cluster centre {best.max() / dbu:.1f} um")
    far = sum(1 for group in group_of.values() if group)
    print(f"spare plan: {far} spare flops lie over {args.tie_reach:.0f} um from their cluster's other cells and take "
          f"{sum(len(ties) for ties in extra_ties.values())} ties of their own in {len(extra_ties)} clusters")
    for number, kind, where, places, window in clusters:
        xs = [x for x, _, _ in places]
        ys = [y for _, y, _ in places]
        if window is None or window > args.window:
            print(f"spare plan: cluster {number} ({kind} {where}) spreads over {(max(xs) - min(xs)) / dbu:.1f} x {(max(ys) - min(ys)) / dbu:.1f} um")


if __name__ == "__main__":
    main()
