#!/usr/bin/env python3
"""Spare cell clusters of a routed truss_lse DEF: contents, ties, clocks and reach, or a copy without some of them."""
import argparse
import collections
import os
import re
import sys

import numpy

STD_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# One cluster: name part, cell and count
CLUSTER = {
    "inv": ("sg13g2_inv_2", 2),
    "nand2": ("sg13g2_nand2_2", 2),
    "nor2": ("sg13g2_nor2_2", 2),
    "a21oi": ("sg13g2_a21oi_2", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_2", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "sdfrbpq": ("sg13g2_sdfrbpq_1", 2),
    "tielo": ("sg13g2_tielo", 4),  # at least; a far flop's own ties come on top
}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_PIN = "L_LO"
# The Liberty's default fanout limit
TIE_FANOUT = 8
REACH_UM = 250.0
CLUSTER_BOX_UM = 30.0

# Clock tree
CLOCK_PORT = "clk_core"
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
SCAN_PINS = ("D", "SCD", "SCE")

# Cells that carry no function a fix would reuse
NOT_LOGIC = re.compile(r"sg13g2_(buf_\w+|dlygate\w*|tielo|tiehi|fill_\w+|decap_\w+|antennanp)$")

LIST_COLUMNS = ["cluster", "kind", "place", "instance", "cell", "x_um", "y_um"]
CHANNELS = {"west_upper", "west_lower", "east_upper", "east_lower"}
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
FAIL_LINES = 60


class LayoutError(Exception):
    pass


def read_lef(path):
    """Size and pins (direction, use) of every cell in a LEF."""
    cells = {}
    cell = pin = None
    for line in open(os.path.expandvars(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = cells.setdefault(words[1], {"size": None, "pins": {}})
            pin = None
        elif cell is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            cell["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = cell["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and pin is not None:
            pin = None
    if not cells:
        raise LayoutError(f"no cells in {path}")
    return cells


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}      # name -> (master, x, y, orientation) in DEF units
        self.unplaced = []
        self.port_direction = {}  # port -> direction
        self.nets = {}            # name -> list of (instance or PIN, pin)
        self.use = {}
        self.read()
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                if connection[0] != "PIN" and connection[0] not in self.components:
                    raise LayoutError(f"{path}: net {net} names {connection[0]}, which is no component")
                if connection in self.net_of:
                    raise LayoutError(f"{path}: {' '.join(connection)} is on {self.net_of[connection]} and {net}")
                self.net_of[connection] = net

    def read(self):
        if not os.path.isfile(self.path):
            raise LayoutError(f"no layout {self.path}")
        counts = {}
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    counts[words[0]] = int(words[1])
                    found = getattr(self, f"read_{words[0].lower()}")(lines)
                    if found != counts[words[0]]:
                        raise LayoutError(f"{self.path}: {words[0]} declares {counts[words[0]]} entries, "
                                          f"{found} read")
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    counts["END"] = 1
        missing = [name for name in ("COMPONENTS", "PINS", "NETS", "END") if name not in counts]
        if missing or not self.units:
            raise LayoutError(f"{self.path}: no {' or '.join(missing or ['UNITS'])} section, or the file is cut short")

    def statements(self, lines, section):
        text = []
        for line in lines:
            stripped = line.strip()
            if stripped == f"END {section}":
                if text:
                    raise LayoutError(f"{self.path}: {section} ends inside a statement")
                return
            if not stripped:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []
        raise LayoutError(f"{self.path}: no END {section}")

    def read_components(self, lines):
        count = 0
        placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for statement in self.statements(lines, "COMPONENTS"):
            count += 1
            if match := placement.match(statement):
                self.components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif match := re.match(r"- (\S+) (\S+)", statement):
                self.components[match[1]] = (match[2], None, None, None)
                self.unplaced.append(match[1])
            else:
                raise LayoutError(f"{self.path}: component not understood: {statement[:120]}")
        return count

    def read_pins(self, lines):
        count = 0
        for statement in self.statements(lines, "PINS"):
            count += 1
            name = re.match(r"- (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if not name:
                raise LayoutError(f"{self.path}: pin not understood: {statement[:120]}")
            self.port_direction[name[1]] = direction[1] if direction else None
        return count

    def read_nets(self, lines):
        # A net's connections can run over several lines, up to its first attribute. Routing
        # lines hold coordinates only and are skipped.
        name = None
        header = []
        attributes = []
        in_header = False

        def finish():
            if name is None:
                return
            if name in self.nets:
                raise LayoutError(f"{self.path}: net {name} twice")
            text = " ".join(header)
            connections = re.split(r" \+ |;", text, maxsplit=1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
            use = re.search(r"\+ USE (\S+)", text + " " + " ".join(attributes))
            self.use[name] = use[1] if use else "SIGNAL"

        for line in lines:
            stripped = line.strip()
            if stripped == "END NETS":
                finish()
                return len(self.nets)
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1]
                header = [stripped]
                attributes = []
                in_header = True
            elif name is None:
                if stripped:
                    raise LayoutError(f"{self.path}: NETS begins with {stripped[:80]}")
                continue
            elif in_header:
                header.append(stripped)
            elif stripped.startswith("+") and not stripped.startswith(ROUTING):
                attributes.append(stripped)
            if in_header and (" + " in f" {stripped} " or stripped.endswith(";")):
                in_header = False
        raise LayoutError(f"{self.path}: no END NETS")

    def um(self, value):
        return value / self.units


def list_rows(path):
    if not os.path.isfile(path):
        raise LayoutError(f"no spare list {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != LIST_COLUMNS:
            raise LayoutError(f"{path}: columns {header}, not {LIST_COLUMNS}")
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(LIST_COLUMNS):
                raise LayoutError(f"{path} line {number}: {len(fields)} fields, not {len(LIST_COLUMNS)}")
            rows.append(dict(zip(LIST_COLUMNS, fields), line=number))
    return rows


def check(layout, cells, rows, failures, used=frozenset()):
    components = layout.components

    def master_pins(instance):
        return cells.get(components[instance][0], {"pins": {}})["pins"]

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.port_direction.get(pin) == "INPUT":
                    return instance, pin
            elif master_pins(instance).get(pin, {}).get("direction") == "OUTPUT":
                return instance, pin
        return None

    def named(connection):
        return "nothing" if connection is None else " ".join(connection)

    # Spares by cluster
    clusters = collections.defaultdict(list)
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match[2] not in CLUSTER:
            failures.append(f"spare cell {name} ({master}) is not named spare_CLUSTER_CELL_N with a known cell")
            continue
        clusters[int(match[1])].append((match[2], name, master))
    print(f"spare cells: {sum(len(members) for members in clusters.values())} in {len(clusters)} clusters")
    if not clusters:
        failures.append("the layout holds no spare cells")

    # Clusters whose cells a later ECO took are no longer complete; their other cells are still
    # checked as spares.
    # A tie cell that also ties a design pin low leaves its cluster complete.
    taken = sorted({int(match[1]) for match in map(SPARE_NAME.match, used) if match and match[2] != "tielo"})
    if used:
        print(f"clusters used by an ECO: {len(taken)} ({', '.join(map(str, taken))}), {len(used)} cells taken")

    # Contents
    complete = []
    by_master = collections.Counter()
    for number in sorted(clusters):
        members = clusters[number]
        counts = collections.Counter(kind for kind, _, _ in members)
        whole = True
        if number in taken:
            for kind, name, master in members:
                by_master[master] += 1
            continue
        for kind, (master, wanted) in CLUSTER.items():
            # A far flop brings ties of its own, so the ties are at least the cluster's four.
            if kind == "tielo" and counts[kind] < wanted:
                failures.append(f"cluster {number} has {counts[kind]} {kind} cells, fewer than {wanted}")
                whole = False
            elif kind != "tielo" and counts[kind] != wanted:
                failures.append(f"cluster {number} has {counts[kind]} {kind} cells, not {wanted}")
                whole = False
        for kind, name, master in members:
            by_master[master] += 1
            if master != CLUSTER[kind][0]:
                failures.append(f"{name} is a {master}, not the {CLUSTER[kind][0]} of its name")
                whole = False
            if name in layout.unplaced:
                failures.append(f"{name} is not placed")
                whole = False
            elif master not in cells:
                failures.append(f"{name}: cell {master} is in no LEF")
                whole = False
        if whole:
            complete.append(number)
    print("spare cells by type: " + ", ".join(f"{by_master[master]} {master}" for master, _ in CLUSTER.values()))

    # Ties
    for number in sorted(clusters):
        members = clusters[number]
        own = {name for _, name, _ in members}
        ties = {name for kind, name, _ in members if kind == "tielo"}
        for kind, name, master in members:
            if name in used:
                continue
            if kind == "tielo":
                net = layout.net_of.get((name, TIE_PIN))
                loads = [connection for connection in layout.nets.get(net, []) if connection != (name, TIE_PIN)]
                if len(loads) > TIE_FANOUT:
                    failures.append(f"tie cell {name} drives {len(loads)} pins on {net}, over the fanout limit of {TIE_FANOUT}")
                strangers = [connection for connection in loads if connection[0] not in own and connection[0] not in used]
                if strangers:
                    failures.append(f"tie cell {name} drives {named(strangers[0])} on {net}, which is no spare of "
                                    f"cluster {number}" + (f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
                continue
            for pin, entry in master_pins(name).items():
                if entry["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.net_of.get((name, pin))
                if entry["direction"] == "OUTPUT":
                    others = [connection for connection in layout.nets.get(net, []) if connection != (name, pin)]
                    if others and kind == "sdfrbpq":
                        failures.append(f"spare flop {name} is not held off the chains: {pin} drives {len(others)} "
                                        f"pins on {net}, such as {named(others[0])}")
                    elif others:
                        failures.append(f"{name} {pin} is connected: {len(others)} pins on {net}, such as {named(others[0])}")
                    continue
                if kind == "sdfrbpq" and pin == "CLK":
                    continue
                source = driver(net) if net else None
                if source and source[0] in ties and source[1] == TIE_PIN:
                    continue
                where = f"on {net}, driven by {named(source)}" if net else "unconnected"
                if kind == "sdfrbpq" and pin in SCAN_PINS:
                    failures.append(f"spare flop {name} is not held off the chains: {pin} is {where}")
                else:
                    failures.append(f"{name} {pin} is not tied low by a tie cell of cluster {number}: {where}")

    # Clocks of the spare flops
    leaves = collections.Counter()
    gated = []
    for number in sorted(clusters):
        for kind, name, master in clusters[number]:
            if kind != "sdfrbpq":
                continue
            net = layout.net_of.get((name, "CLK"))
            if net is None:
                failures.append(f"spare flop {name} has no clock: CLK is unconnected")
                continue
            if layout.use.get(net) != "CLOCK":
                failures.append(f"spare flop {name} has no clock: CLK is on {net}, which is no clock net "
                                f"(driven by {named(driver(net))})")
                continue
            current, inversions, through_gate, reason = net, 0, False, None
            for _ in range(128):
                source = driver(current)
                if source is None:
                    reason = f"{current} has no driver"
                elif source[0] == "PIN":
                    if source[1] != CLOCK_PORT:
                        reason = f"the tree comes from port {source[1]}"
                    break
                else:
                    cell = components[source[0]][0]
                    if cell == CLOCK_GATE:
                        through_gate = True
                        current = layout.net_of.get((source[0], "CLK"))
                    elif TREE_CELL.match(cell):
                        inversions += cell.startswith("sg13g2_inv")
                        current = layout.net_of.get((source[0], "A"))
                    else:
                        reason = f"{current} is driven by {source[0]} ({cell}), no clock-tree cell"
                    if current is None and reason is None:
                        reason = f"an input of {source[0]} is unconnected"
                if reason:
                    break
            else:
                reason = f"no clock port within 128 stages of {net}"
            if reason:
                failures.append(f"spare flop {name} is not on the {CLOCK_PORT} tree: {reason}")
            elif inversions % 2:
                failures.append(f"spare flop {name} takes {CLOCK_PORT} inverted, through {inversions} inverters")
            else:
                leaves[net] += 1
                if through_gate:
                    gated.append(name)
    if leaves:
        leaf, most = leaves.most_common(1)[0]
        print(f"spare flops on the {CLOCK_PORT} tree: {sum(leaves.values())} on {len(leaves)} leaves, at most {most} "
              f"on one ({leaf}), {len(gated)} behind a clock gate")

    # Spare list against the layout
    if rows is not None:
        listed = set()
        kinds = collections.defaultdict(set)
        for row in rows:
            name, where = row["instance"], f"spare list line {row['line']}"
            if name in used:
                kinds[int(row["cluster"])].add((row["kind"], row["place"]))
                listed.add(name)
                continue
            match = SPARE_NAME.match(name)
            if not match or match[1] != row["cluster"]:
                failures.append(f"{where}: {name} does not belong to cluster {row['cluster']}")
                continue
            kinds[int(row["cluster"])].add((row["kind"], row["place"]))
            if row["kind"] not in ("tile", "channel", "distance") or not row["place"] or (
                    row["kind"] == "channel" and row["place"] not in CHANNELS) or (
                    row["kind"] == "tile" and not re.fullmatch(r"x\d+_y\d+", row["place"])):
                failures.append(f"{where}: kind {row['kind']} and place {row['place']!r} are not understood")
            listed.add(name)
            if name not in components:
                failures.append(f"{where}: {name} is not in the layout")
                continue
            master, x, y, _ = components[name]
            try:
                position = (float(row["x_um"]), float(row["y_um"]))
            except ValueError:
                failures.append(f"{where}: position {row['x_um']}, {row['y_um']} is not a number")
                continue
            if master != row["cell"] or x is None or abs(layout.um(x) - position[0]) > 0.006 or abs(layout.um(y) - position[1]) > 0.006:
                failures.append(f"{where}: {name} is listed as {row['cell']} at ({row['x_um']}, {row['y_um']}), "
                                f"the layout has {master} at " + ("no place" if x is None else f"({layout.um(x):.2f}, {layout.um(y):.2f})"))
        for name in sorted(set(name for members in clusters.values() for _, name, _ in members) - listed):
            failures.append(f"{name} is missing from the spare list")
        for number, places in sorted(kinds.items()):
            if len(places) > 1:
                failures.append(f"cluster {number} is listed under {len(places)} kinds or places")
        summary = collections.Counter(kind for places in kinds.values() for kind, _ in places)
        channels = collections.Counter(place for places in kinds.values() for kind, place in places if kind == "channel")
        print(f"listed clusters: {summary['tile']} by tile, {summary['channel']} in pin channels "
              f"({', '.join(f'{channels[name]} {name}' for name in sorted(CHANNELS))}), {summary['distance']} by distance")

    # Reach of the complete clusters
    def centre(name):
        master, x, y, orientation = components[name]
        width, height = cells[master]["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return layout.um(x) + width / 2, layout.um(y) + height / 2

    logic = []
    for name, (master, *_) in components.items():
        if master.startswith("RM_") or name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        if master not in cells or cells[master]["size"] is None:
            failures.append(f"{name}: cell {master} is in no LEF")
        elif name in layout.unplaced:
            failures.append(f"logic cell {name} is not placed")
        else:
            logic.append(name)
    print(f"logic cells: {len(logic)}")
    # A cluster's centre is that of its listed cells. The ties that a far flop takes beside it
    # (tielo_5 and on) stand in for the listed ties there and leave the centre where it is.
    def listed(number):
        return [name for kind, name, _ in clusters[number]
                if kind != "tielo" or int(SPARE_NAME.match(name)[3]) <= CLUSTER["tielo"][1]]

    centres = numpy.array([numpy.mean([centre(name) for name in listed(number)], axis=0) for number in complete])
    print(f"complete clusters: {len(complete)} of {len(clusters)}")
    if logic and not complete:
        failures.append(f"no complete spare cluster, so none of the {len(logic)} logic cells is within {REACH_UM:.0f} um of one")
    elif logic:
        points = numpy.array([centre(name) for name in logic])
        distance = numpy.empty(len(points))
        nearest = numpy.empty(len(points), dtype=int)
        for start in range(0, len(points), 8192):
            block = points[start:start + 8192]
            manhattan = (numpy.abs(block[:, None, 0] - centres[None, :, 0])
                         + numpy.abs(block[:, None, 1] - centres[None, :, 1]))
            nearest[start:start + len(block)] = numpy.argmin(manhattan, axis=1)
            distance[start:start + len(block)] = manhattan[numpy.arange(len(block)), nearest[start:start + len(block)]]
        worst = int(numpy.argmax(distance))
        print(f"worst distance: {distance[worst]:.1f} um, from {logic[worst]} at ({points[worst][0]:.1f}, "
              f"{points[worst][1]:.1f}) to cluster {complete[nearest[worst]]} at "
              f"({centres[nearest[worst]][0]:.1f}, {centres[nearest[worst]][1]:.1f})")
        far = numpy.nonzero(distance > REACH_UM)[0]
        if len(far):
            failures.append(f"{len(far)} logic cells lie more than {REACH_UM:.0f} um from a complete cluster, the farthest "
                            f"{logic[worst]} at {distance[worst]:.1f} um")
            low, high = points[far].min(axis=0), points[far].max(axis=0)
            print(f"cells out of reach lie within x {low[0]:.0f} to {high[0]:.0f} um and y {low[1]:.0f} to {high[1]:.0f} um")
            for index in far[numpy.argsort(-distance[far])][:5]:
                print(f"  {logic[index]} at ({points[index][0]:.1f}, {points[index][1]:.1f}): {distance[index]:.1f} um")
        # A cluster is planned within about 30 x 30 um. A wider one is reported, not judged,
        # since the rule holds its centre.
        spreads = [(numpy.ptp([centre(name) for name in listed(number)], axis=0), number) for number in complete]
        extent, number = max(spreads, key=lambda entry: entry[0].max())
        wide = [str(number) for size, number in spreads if size.max() > CLUSTER_BOX_UM]
        print(f"widest cluster: {number}, {extent[0]:.1f} x {extent[1]:.1f} um between cell centres; "
              f"{len(wide)} over {CLUSTER_BOX_UM:.0f} um" + (f" ({', '.join(wide[:10])})" if wide else ""))


def write_without(path, dropped, out):
    """A copy of the DEF without the dropped clusters' cells, with their pins taken off every net
    and the nets left with no pin deleted."""
    owned = re.compile(r"spare_(?:%s)_" % "|".join(str(number) for number in sorted(dropped)))
    token = re.compile(r" ?\( (spare_(?:%s)_\S+) \S+ \)" % "|".join(str(number) for number in sorted(dropped)))
    lines = []
    headers = {}
    removed = collections.Counter()
    section = None
    block = []

    def flush_net():
        if not block:
            return
        header = []
        for line in block:
            header.append(line.strip())
            if " + " in f" {header[-1]} " or header[-1].endswith(";"):
                break
        connections = re.findall(r"\( (\S+) \S+ \)", re.split(r" \+ |;", " ".join(header), maxsplit=1)[0])
        if connections and all(owned.match(instance) for instance in connections):
            removed["NETS"] += 1
        elif any(owned.match(instance) for instance in connections):
            lines.extend(token.sub("", line) if "( spare_" in line else line for line in block)
        else:
            lines.extend(block)
        block.clear()

    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            words = stripped.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section = words[0]
                headers[section] = len(lines)
                lines.append(line)
                continue
            if stripped in ("END COMPONENTS", "END NETS"):
                flush_net()
                section = None
            elif section == "COMPONENTS":
                if stripped.startswith("- ") and owned.match(words[1]):
                    removed["COMPONENTS"] += 1
                    continue
            elif section == "NETS":
                if stripped.startswith("- "):
                    flush_net()
                block.append(line)
                continue
            lines.append(line)
    if set(headers) != {"COMPONENTS", "NETS"}:
        raise LayoutError(f"{path}: no COMPONENTS or NETS section")
    for name, index in headers.items():
        count = int(lines[index].split()[1]) - removed[name]
        lines[index] = f"{name} {count} ;\n"
    with open(out, "w") as stream:
        stream.writelines(lines)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--list", help="the spare list that the spare stage wrote, held against the layout")
    parser.add_argument("--used", help="spare cells that a later ECO took, one name a line")
    parser.add_argument("--lef", default=STD_LEF, help="the kit's standard-cell LEF")
    parser.add_argument("--drop-channel", metavar="CHANNEL",
                        help="write a copy without the clusters that the list places in this bank pin channel")
    parser.add_argument("--out", help="the copy")
    args = parser.parse_args()

    if args.drop_channel:
        try:
            if not (args.list and args.out):
                raise LayoutError("a copy without a channel's clusters needs --list and --out")
            dropped = {int(row["cluster"]) for row in list_rows(args.list)
                       if row["kind"] == "channel" and row["place"] == args.drop_channel}
            if not dropped:
                raise LayoutError(f"the list places no cluster in {args.drop_channel}")
            removed = write_without(args.def_file, dropped, args.out)
        except (LayoutError, OSError, ValueError) as error:
            print(f"ERROR: {error}", file=sys.stderr)
            return 1
        print(f"copy without the {args.drop_channel} clusters {', '.join(map(str, sorted(dropped)))}: "
              f"{removed['COMPONENTS']} cells and {removed['NETS']} nets removed, {args.out}")
        return 0

    failures = []
    try:
        cells = read_lef(args.lef)
        layout = Layout(args.def_file)
        rows = list_rows(args.list) if args.list else None
        print(f"layout {args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets")
        used = set(open(args.used).read().split()) if args.used else set()
        check(layout, cells, rows, failures, used)
    except (LayoutError, OSError, ValueError) as error:
        failures.append(f"cannot read the input: {error}")

    for failure in failures[:FAIL_LINES]:
        print("FAIL", failure)
    if len(failures) > FAIL_LINES:
        print(f"FAIL and {len(failures) - FAIL_LINES} more")
    print("check_spares:", "FAIL" if failures else "PASS", f"({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
