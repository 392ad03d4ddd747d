#!/usr/bin/env python3
"""Check that the hand-off views of a block agree with each other and with its DEF.

Prints one line a finding, 'ok AREA: ...' or 'FAIL AREA: ...', and 'VIEWS PASS' or 'VIEWS FAIL'
last. A missing file, an unread line or a crash is a failure, never a pass. `make views-fault`
shows it failing on a LEF with one pin taken out and on the slow model handed over as the fast one.
"""

import argparse
import csv
import re
import sys

# Interpolation point for comparing clock-to-output between corners: clock pin slew and the
# output load of the port budgets.
CLOCK_SLEW_NS = 0.1
OUTPUT_LOAD_PF = 0.015


class Problems:
    def __init__(self):
        self.count = 0

    def ok(self, area, text):
        print(f"ok {area}: {text}")

    def fail(self, area, text):
        print(f"FAIL {area}: {text}")
        self.count += 1

    def compare(self, area, what, expected, found, limit=8):
        """Fail once for names missing from found and once for extra ones."""
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing:
            self.fail(area, f"{len(missing)} {what} missing: {' '.join(missing[:limit])}")
        if extra:
            self.fail(area, f"{len(extra)} {what} not in the netlist: {' '.join(extra[:limit])}")
        return not missing and not extra


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Verilog

def read_ports(path, design):
    """{port bit: direction} of the design's module, from its declarations."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(design) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {design}")
    ports = {}
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    body = text[start.start():]
    header_end = body.index(");") + 2
    position = header_end
    while True:
        match = declaration.match(body, position)
        if not match:
            break
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
        position = match.end()
    if not ports:
        raise ValueError(f"{path}: no port declarations after the header of {design}")
    return ports, text


def constant_drivers(text, ports):
    """{port: tie cell found behind buffers and inverters, or None}, tracing the netlist's instances."""
    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in instance.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in connection.findall(match.group(3)))
        for pin in ("X", "Y", "L_LO", "L_HI"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    found = {}
    for port in ports:
        net = port
        tie = None
        for _ in range(16):
            if net not in drivers:
                break
            cell, pins = drivers[net]
            if cell.startswith("sg13g2_tie"):
                tie = cell
                break
            if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                break
            net = pins["A"]
        found[port] = tie
    return found


# LEF

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    current = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and macro:
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
        elif key == "DIRECTION" and current is not None:
            current["direction"] = words[1].lower()
        elif key == "USE" and current is not None:
            current["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and current is not None:
            current[key] = True
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif key == "RECT" and current is not None and not in_obs:
            current["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif key == "OBS":
            in_obs = True
            current = None
        elif key == "END" and len(words) > 1 and current is not None and words[1] in pins:
            current = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


# DEF

def read_def(path):
    scale = None
    die = None
    pins = {}
    nets = None
    in_pins = False
    pin = None
    shape = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
            die = tuple(numbers[:4])
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            in_pins = False
        elif words[0] == "NETS":
            nets = int(words[1])
            break
        elif in_pins and words[0] == "-":
            pin = words[1]
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
            pins[pin] = {"direction": direction, "shapes": []}
        elif in_pins and words[:2] == ["+", "LAYER"]:
            shape = (words[2], [float(words[i]) / scale for i in (4, 5, 8, 9)])
        elif in_pins and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            if words[6] != "N":
                raise ValueError(f"{path}: pin {pin} has orientation {words[6]}, which this check does not read")
            x, y = float(words[3]) / scale, float(words[4]) / scale
            layer, (x0, y0, x1, y1) = shape
            pins[pin]["shapes"].append((layer, (round(x + x0, 3), round(y + y0, 3), round(x + x1, 3), round(y + y1, 3))))
    if die is None or nets is None or not pins:
        raise ValueError(f"{path}: DIEAREA, PINS or NETS not found")
    return die, pins, nets


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unread Liberty text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol:
            yield symbol
        elif word:
            yield word


def parse_group(stream):
    """Items of a group up to its closing brace: (name, args, children or None, value)."""
    items = []
    for token in stream:
        if token == "}":
            return items
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            items.append((name, None, None, " ".join(value)))
            continue
        if following != "(":
            raise ValueError(f"Liberty: unexpected {following!r} after {name!r}")
        args = []
        for part in stream:
            if part == ")":
                break
            if part != ",":
                args.append(part)
        after = next(stream)
        if after == "{":
            items.append((name, args, parse_group(stream), None))
        elif after == ";":
            items.append((name, args, None, None))
        else:
            raise ValueError(f"Liberty: unexpected {after!r} after {name}(...)")
    raise ValueError("Liberty: file ends inside a group")


def attribute(items, name):
    for item in items:
        if item[0] == name and item[3] is not None:
            return item[3]
    return None


def complex_values(items, name):
    for item in items:
        if item[0] == name and item[2] is None and item[1] is not None:
            return item[1]
    return None


def floats(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def read_liberty(path):
    stream = tokens(open(path).read())
    name = next(stream)
    if name != "library":
        raise ValueError(f"{path}: does not start with a library group")
    assert next(stream) == "("
    library_name = next(stream)
    assert next(stream) == ")" and next(stream) == "{"
    library = parse_group(stream)
    templates = {}
    cells = {}
    for item in library:
        if item[0] == "lu_table_template":
            body = item[2]
            templates[item[1][0]] = {
                "variables": [attribute(body, "variable_1"), attribute(body, "variable_2")],
                "index_1": floats(complex_values(body, "index_1") or []),
                "index_2": floats(complex_values(body, "index_2") or []),
            }
        elif item[0] == "cell":
            cells[item[1][0]] = item[2]
    return library_name, templates, cells


def liberty_pins(cell):
    pins = {}
    pg_pins = []

    def take(items):
        for item in items:
            if item[0] == "pin" and item[2] is not None:
                pins[item[1][0]] = item[2]
            elif item[0] == "bus" and item[2] is not None:
                take(item[2])
            elif item[0] == "pg_pin":
                pg_pins.append(item[1][0])

    take(cell)
    return pins, pg_pins


def arcs(pin):
    """[(timing_type, related_pin, early, body)] of a pin's timing groups."""
    found = []
    for item in pin:
        if item[0] == "timing" and item[2] is not None:
            body = item[2]
            found.append((attribute(body, "timing_type") or "combinational", attribute(body, "related_pin"),
                          attribute(body, "sdf_cond") is not None, body))
    return found


def table_value(templates, table, slew, load):
    body = table[2]
    values = [floats([row]) for row in complex_values(body, "values") or []]
    if not values:
        raise ValueError(f"{table[0]} without values")
    name = table[1][0] if table[1] else "scalar"
    if name == "scalar":
        return values[0][0]
    if name not in templates:
        raise ValueError(f"{table[0]} with unknown template {name}")
    template = templates[name]
    points = {"input_net_transition": slew, "total_output_net_capacitance": load}
    axes = []
    for number, variable in enumerate(template["variables"], 1):
        if variable is None:
            continue
        if variable not in points:
            raise ValueError(f"{table[0]} indexed by {variable}")
        index = floats(complex_values(body, f"index_{number}") or []) or template[f"index_{number}"]
        axes.append((index, points[variable]))

    def locate(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= point) - 1))
        return low, low + 1, (point - index[low]) / (index[low + 1] - index[low])

    if len(axes) == 1:
        i0, i1, fraction = locate(*axes[0])
        row = values[0]
        return row[i0] * (1 - fraction) + row[i1] * fraction
    (i0, i1, fraction_1), (j0, j1, fraction_2) = locate(*axes[0]), locate(*axes[1])
    low = values[i0][j0] * (1 - fraction_2) + values[i0][j1] * fraction_2
    high = values[i1][j0] * (1 - fraction_2) + values[i1][j1] * fraction_2
    return low * (1 - fraction_1) + high * fraction_1


def clock_to_output(templates, pin):
    """{(early, table name): delay in ns} at the comparison point, from the edge arcs of an output."""
    delays = {}
    for timing_type, related, early, body in arcs(pin):
        if timing_type not in ("rising_edge", "falling_edge"):
            continue
        for table in body:
            if table[0] in ("cell_rise", "cell_fall") and table[2] is not None:
                key = (related, timing_type, early, table[0])
                delays[key] = table_value(templates, table, CLOCK_SLEW_NS, OUTPUT_LOAD_PF)
    return delays


# SPEF

def read_spef(path):
    design = None
    names = {}
    ports = {}
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0].startswith("*") and not re.match(r"^\*\d+$", words[0]):
                section = None
            elif section == "names":
                names[words[0]] = words[1]
            elif section == "ports":
                name = names.get(words[0], words[0])
                ports[name.replace("\\", "")] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    if design is None or not ports:
        raise ValueError(f"{path}: no *DESIGN or *PORTS")
    return design, ports, nets


# SDC

def sdc_clock_ports(path):
    ports = set()
    for line in open(path):
        if line.startswith("create_clock"):
            match = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not match:
                raise ValueError(f"{path}: create_clock without a port: {line.strip()}")
            ports.update(match.group(1).split())
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--spef", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--static-inputs", nargs="*", default=[])
    parser.add_argument("--async-inputs", nargs="*", default=[])
    parser.add_argument("--constant-outputs", nargs="*", default=[])
    parser.add_argument("--supply-layer", default="TopMetal1")
    args = parser.parse_args()
    problems = Problems()
    try:
        check(args, problems)
    except Exception as error:
        problems.fail("check", f"{type(error).__name__}: {error}")
    if problems.count:
        print(f"VIEWS FAIL: {problems.count} problem{'s' if problems.count > 1 else ''}")
        return 1
    print("VIEWS PASS")
    return 0


def check(args, problems):
    # Netlists
    ports, text = read_ports(args.netlist, args.design)
    power_ports, _ = read_ports(args.power_netlist, args.design)
    inputs = sorted(port for port, direction in ports.items() if direction == "input")
    outputs = sorted(port for port, direction in ports.items() if direction == "output")
    problems.ok("netlist", f"{len(ports)} ports, {len(inputs)} inputs and {len(outputs)} outputs")
    supplies = sorted(set(power_ports) - set(ports))
    if all(power_ports.get(port) == direction for port, direction in ports.items()) and supplies:
        problems.ok("netlist", f"the copy with supply pins has the same ports and {' '.join(supplies)}")
    else:
        problems.fail("netlist", f"the copy with supply pins differs in its signal ports or has no supply port")

    listed = set(args.static_inputs) | set(args.async_inputs) | set(args.constant_outputs)
    unknown = sorted(listed - set(ports))
    if unknown:
        problems.fail("netlist", f"listed ports that the netlist lacks: {' '.join(unknown)}")
    ties = constant_drivers(text, args.constant_outputs)
    untied = sorted(port for port, tie in ties.items() if tie is None)
    if untied:
        problems.fail("netlist", f"outputs listed as constant but not driven from a tie cell: {' '.join(untied)}")
    elif ties:
        problems.ok("netlist", f"{len(ties)} constant outputs are driven from tie cells through buffers and inverters")

    # DEF
    die, def_pins, def_nets = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    signal_def = {name: pin for name, pin in def_pins.items() if name not in supplies}
    if problems.compare("def", "ports", ports, signal_def):
        wrong = [name for name, pin in signal_def.items() if pin["direction"] != ports[name]]
        if wrong:
            problems.fail("def", f"{len(wrong)} pins with another direction than in the netlist: {' '.join(wrong[:8])}")
        else:
            problems.ok("def", f"die {die_width:.2f} x {die_height:.2f} um, every port a pin with its direction")

    # LEF
    macro, size, lef_pins, obstructions = read_lef(args.lef)
    if macro != args.design:
        problems.fail("lef", f"macro {macro}, not {args.design}")
    if abs(size[0] - die_width) < 0.0005 and abs(size[1] - die_height) < 0.0005 and die[:2] == (0.0, 0.0):
        problems.ok("lef", f"size {size[0]} x {size[1]} um equals the die")
    else:
        problems.fail("lef", f"size {size[0]} x {size[1]} um, die ({die[0]}, {die[1]}) {die_width} x {die_height} um")
    signal_lef = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    if problems.compare("lef", "ports", ports, signal_lef):
        wrong = [name for name, pin in signal_lef.items() if pin["direction"] != ports[name]]
        moved = [name for name, pin in signal_lef.items() if sorted(pin["shapes"]) != sorted(def_pins[name]["shapes"])]
        if wrong:
            problems.fail("lef", f"{len(wrong)} pins with another direction than in the netlist: {' '.join(wrong[:8])}")
        if moved:
            problems.fail("lef", f"{len(moved)} pins whose shapes differ from the DEF: {' '.join(moved[:8])}")
        if not wrong and not moved:
            problems.ok("lef", f"{len(signal_lef)} signal pins with the netlist's directions and the DEF's shapes")
        bare = [name for name, pin in signal_lef.items()
                if not pin.get("ANTENNAGATEAREA" if pin["direction"] == "input" else "ANTENNADIFFAREA")]
        if bare:
            problems.fail("lef", f"{len(bare)} pins without their antenna area: {' '.join(sorted(bare)[:8])}")
        else:
            problems.ok("lef", "every input has its gate area and every output its diffusion area for antenna checks")
    supply_lef = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supply_lef) != supplies:
        problems.fail("lef", f"supply pins {' '.join(sorted(supply_lef))}, the netlist has {' '.join(supplies)}")
    for name, pin in sorted(supply_lef.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {args.supply_layer} or sorted(pin["shapes"]) != sorted(def_pins.get(name, {}).get("shapes", [])):
            problems.fail("lef", f"supply pin {name} on {' '.join(sorted(layers))}, or its shapes differ from the DEF")
        else:
            problems.ok("lef", f"supply pin {name} ({pin['use'].lower()}): {len(pin['shapes'])} shapes on {args.supply_layer}")
    if obstructions:
        problems.ok("lef", f"obstructions on {' '.join(sorted(obstructions))}")
    else:
        problems.fail("lef", "no obstructions")

    # Pin list
    with open(args.pins) as table:
        rows = list(csv.DictReader(table))
    if not rows or set(rows[0]) != {"name", "direction", "layer", "edge", "x_um", "y_um"}:
        problems.fail("pins", "not a pin list with name, direction, layer, edge, x_um and y_um")
    else:
        listed_pins = {}
        faults = []
        for row in rows:
            name = row["name"]
            listed_pins.setdefault(name, []).append(row)
            expected = ports.get(name, "inout" if name in supplies else None)
            centres = [((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2, layer)
                       for layer, shape in def_pins.get(name, {}).get("shapes", [])]
            x, y = float(row["x_um"]), float(row["y_um"])
            if row["direction"] != expected or not any(
                    abs(x - cx) < 0.0015 and abs(y - cy) < 0.0015 and layer == row["layer"] for cx, cy, layer in centres):
                faults.append(name)
                continue
            gaps = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
            if min(gaps, key=gaps.get) != row["edge"]:
                faults.append(name)
        shape_count = sum(len(pin["shapes"]) for pin in def_pins.values())
        if faults:
            problems.fail("pins", f"{len(faults)} rows disagree with the DEF: {' '.join(faults[:8])}")
        if set(listed_pins) != set(ports) | set(supplies) or len(rows) != shape_count:
            problems.fail("pins", f"{len(rows)} rows for {len(listed_pins)} pins, the DEF has {shape_count} shapes")
        if not faults and len(rows) == shape_count:
            edges = {}
            for row in rows:
                edges[row["edge"]] = edges.get(row["edge"], 0) + 1
            problems.ok("pins", f"{len(rows)} rows agree with the DEF ({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))})")

    # SDC
    clocks = sdc_clock_ports(args.sdc)
    if clocks and clocks <= set(inputs):
        problems.ok("sdc", f"clocks on {' '.join(sorted(clocks))}")
    else:
        problems.fail("sdc", f"clock ports {' '.join(sorted(clocks)) or 'none'} are not all inputs of the netlist")

    # Liberty views
    delays = []
    kinds = []
    for corner, path in zip(("slow", "fast"), args.liberty):
        area = f"liberty {corner}"
        library_name, templates, cells = read_liberty(path)
        if args.design not in cells:
            problems.fail(area, f"{path} has no cell {args.design}")
            delays.append({})
            kinds.append({})
            continue
        pins, pg_pins = liberty_pins(cells[args.design])
        directions = {name: attribute(pin, "direction") for name, pin in pins.items()}
        if problems.compare(area, "ports", ports, directions):
            wrong = [name for name in ports if directions[name] != ports[name]]
            if wrong:
                problems.fail(area, f"{len(wrong)} pins with another direction than in the netlist: {' '.join(wrong[:8])}")
        if sorted(pg_pins) != supplies:
            problems.fail(area, f"supply pins {' '.join(sorted(pg_pins))}, the netlist has {' '.join(supplies)}")
        found = {name: arcs(pin) for name, pin in pins.items()}
        kinds.append({name: sorted({(kind, related) for kind, related, _, _ in pin_arcs}) for name, pin_arcs in found.items()})
        clock_pins = {name for name, pin in pins.items() if attribute(pin, "clock") == "true"}
        if clock_pins != clocks:
            problems.fail(area, f"clock pins {' '.join(sorted(clock_pins))}, the SDC clocks {' '.join(sorted(clocks))}")
        for name in sorted(clock_pins):
            tree = {kind for kind, _, _, _ in found.get(name, [])}
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= tree:
                problems.fail(area, f"clock pin {name} has no clock tree delay")
        faults = []
        for name in inputs:
            if name in clocks or name not in found:
                continue
            checks = {kind for kind, related, _, _ in found[name] if related in clocks}
            if name in args.static_inputs:
                continue
            if name in args.async_inputs:
                if not checks & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
                    faults.append(f"{name} (no setup or recovery)")
            elif not (checks & {"setup_rising", "setup_falling"} and checks & {"hold_rising", "hold_falling"}):
                faults.append(f"{name} (no setup and hold)")
        timed = {}
        for name in outputs:
            if name not in found:
                continue
            if name in args.constant_outputs:
                if found[name]:
                    faults.append(f"{name} (listed as constant, has arcs)")
                continue
            timed[name] = clock_to_output(templates, pins[name])
            if not timed[name]:
                faults.append(f"{name} (no clock-to-output arc)")
        delays.append(timed)
        if faults:
            problems.fail(area, f"{len(faults)} pins without their arcs: {', '.join(faults[:8])}")
        else:
            worst = max((max(values.values()) for values in timed.values() if values), default=0.0)
            problems.ok(area, f"{library_name}: {len(pins)} pins, clocks {' '.join(sorted(clock_pins))}, "
                              f"setup and hold on {len(inputs) - len(clocks) - len(args.static_inputs) - len(args.async_inputs)} inputs, "
                              f"clock-to-output on {len(timed)} outputs, latest {worst:.3f} ns")

    # Corners
    slow, fast = delays
    if kinds[0] != kinds[1]:
        differ = sorted(name for name in set(kinds[0]) | set(kinds[1]) if kinds[0].get(name) != kinds[1].get(name))
        problems.fail("corners", f"{len(differ)} pins have other arcs in the two views: {' '.join(differ[:8])}")
    compared = 0
    slower = []
    ratios = []
    for name in sorted(set(slow) & set(fast)):
        for key, value in slow[name].items():
            if key not in fast[name]:
                slower.append(f"{name} (no fast arc)")
                continue
            compared += 1
            ratios.append(fast[name][key] / value)
            if fast[name][key] >= value:
                slower.append(f"{name} {key[3]} {fast[name][key]:.3f} >= {value:.3f} ns")
    if slower:
        problems.fail("corners", f"{len(slower)} fast clock-to-output delays are not below the slow ones: {'; '.join(slower[:4])}")
    elif compared:
        problems.ok("corners", f"{compared} clock-to-output delays, fast/slow between {min(ratios):.2f} and {max(ratios):.2f} "
                               f"(clock slew {CLOCK_SLEW_NS} ns, load {OUTPUT_LOAD_PF} pF)")
    else:
        problems.fail("corners", "no clock-to-output delay to compare")

    # Parasitics
    net_counts = []
    for corner, path in zip(("slow", "fast"), args.spef):
        design, spef_ports, nets = read_spef(path)
        net_counts.append(nets)
        area = f"spef {corner}"
        if design != args.design:
            problems.fail(area, f"design {design}, not {args.design}")
        if problems.compare(area, "ports", ports, {name: d for name, d in spef_ports.items() if name not in supplies}):
            wrong = [name for name in ports if spef_ports[name] != ports[name]]
            if wrong:
                problems.fail(area, f"{len(wrong)} ports with another direction: {' '.join(wrong[:8])}")
        if nets != def_nets:
            problems.fail(area, f"{nets} nets, the DEF has {def_nets}")
        else:
            problems.ok(area, f"{nets} nets, every net of the DEF")


if __name__ == "__main__":
    sys.exit(main())
