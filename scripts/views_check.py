#!/usr/bin/env python3
"""Check that the hand-off views of a block agree with each other and with its DEF.

Prints one line a finding, 'ok AREA: ...' or 'FAIL AREA: ...', and 'VIEWS PASS' or 'VIEWS FAIL'
last. A missing file, an unread line or a crash is a failure, never a pass. `make views-fault`
shows it failing on a LEF with one pin taken out, on the slow model handed over as the fast one
and on the nominal SPEF handed over as the slow one.
"""

import argparse
import csv
import hashlib
import os
import re
import sys

# Interpolation point for comparing clock-to-output between corners: clock pin slew and the
# output load of the port budgets.
CLOCK_SLEW_NS = 0.1
OUTPUT_LOAD_PF = 0.015
SUPPLY_LAYER = "TopMetal1"
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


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


def pairs(values, fields):
    """Split NAME=...=PATH arguments into tuples of the given field count."""
    found = []
    for value in values:
        parts = value.split("=", fields - 1)
        if len(parts) != fields or not all(parts):
            raise ValueError(f"argument {value!r} is not {'='.join(['X'] * fields)}")
        found.append(tuple(parts))
    return found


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
    position = body.index(");") + 2
    while True:
        match = declaration.match(body, position)
        if not match:
            break
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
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
    obstructions = {}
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
        elif key == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif current is not None:
                current["shapes"].append((layer, box))
        elif key == "OBS":
            in_obs = True
            current = None
        elif key == "END" and len(words) > 1 and words[1] == macro:
            in_obs = False
        elif key == "END" and len(words) > 1 and current is not None and words[1] in pins:
            current = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


# DEF

def read_def(path):
    """Die, pins, net count, masters' instance counts, supply shapes on the supply layer, and
    whether any signal net is routed on it."""
    scale = None
    die = None
    pins = {}
    nets = None
    masters = {}
    supply_shapes = set()
    signal_on_supply_layer = 0
    section = None
    pin = None
    shape = None
    route = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
            section = words[0]
            if section == "NETS":
                nets = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
                die = tuple(numbers[:4])
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] = masters.get(words[2], 0) + 1
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
            pins[pin] = {"direction": direction, "shapes": []}
        elif section == "PINS" and words[:2] == ["+", "LAYER"]:
            shape = (words[2], [float(words[i]) / scale for i in (4, 5, 8, 9)])
        elif section == "PINS" and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            if words[6] != "N":
                raise ValueError(f"{path}: pin {pin} has orientation {words[6]}, which this check does not read")
            x, y = float(words[3]) / scale, float(words[4]) / scale
            layer, (x0, y0, x1, y1) = shape
            pins[pin]["shapes"].append((layer, (round(x + x0, 3), round(y + y0, 3), round(x + x1, 3), round(y + y1, 3))))
        elif section == "SPECIALNETS" and SUPPLY_LAYER in words:
            match = route.search(line)
            if not match or match.group(1) != SUPPLY_LAYER:
                raise ValueError(f"{path}: unread {SUPPLY_LAYER} wire: {line.strip()}")
            half = int(match.group(2)) / 2
            x0, y0 = float(match.group(3)), float(match.group(4))
            x1 = x0 if match.group(5) == "*" else float(match.group(5))
            y1 = y0 if match.group(6) == "*" else float(match.group(6))
            if x0 != x1 and y0 != y1:
                raise ValueError(f"{path}: diagonal {SUPPLY_LAYER} wire: {line.strip()}")
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            supply_shapes.add(tuple(round(value / scale, 3) for value in box))
        elif section == "NETS" and SUPPLY_LAYER in words:
            signal_on_supply_layer += 1
    if die is None or nets is None or not pins or not masters:
        raise ValueError(f"{path}: DIEAREA, COMPONENTS, PINS or NETS not found")
    return {"die": die, "pins": pins, "nets": nets, "masters": masters, "supply_shapes": supply_shapes,
            "signal_on_supply_layer": signal_on_supply_layer}


# GDS

def read_gds(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    box = top.dbbox()
    return top.name, (box.left, box.bottom, box.right, box.top), counts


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
    if next(stream) != "library" or next(stream) != "(":
        raise ValueError(f"{path}: does not start with a library group")
    library_name = next(stream)
    if next(stream) != ")" or next(stream) != "{":
        raise ValueError(f"{path}: unread library header")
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
    """[(timing_type, related_pin, body)] of a pin's timing groups."""
    found = []
    for item in pin:
        if item[0] == "timing" and item[2] is not None:
            body = item[2]
            found.append((attribute(body, "timing_type") or "combinational", attribute(body, "related_pin"), body))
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
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return row[i0] * (1 - fraction) + row[i1] * fraction
    (i0, i1, fraction_1), (j0, j1, fraction_2) = locate(*axes[0]), locate(*axes[1])
    low = values[i0][j0] * (1 - fraction_2) + values[i0][j1] * fraction_2
    high = values[i1][j0] * (1 - fraction_2) + values[i1][j1] * fraction_2
    return low * (1 - fraction_1) + high * fraction_1


def edge_delays(templates, pin, kinds):
    """{(related, timing type, table): delay in ns} at the comparison point."""
    delays = {}
    for timing_type, related, body in arcs(pin):
        if timing_type not in kinds:
            continue
        for table in body:
            if table[0] in ("cell_rise", "cell_fall") and table[2] is not None:
                delays[(related, timing_type, table[0])] = table_value(templates, table, CLOCK_SLEW_NS, OUTPUT_LOAD_PF)
    return delays


# SPEF

def read_spef(path):
    """Design, ports, net count, C_UNIT and a digest of everything after the header."""
    design = None
    names = {}
    ports = {}
    units = {}
    nets = 0
    section = None
    digest = hashlib.sha256()
    header = True
    with open(path, "rb") as spef:
        for raw in spef:
            if header and raw.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                header = False
            if not header:
                digest.update(raw)
            if raw.startswith(b"*D_NET"):
                nets += 1
                section = None
                continue
            if nets:
                continue
            words = raw.decode().split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                units[words[0][1:]] = (float(words[1]), words[2])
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
    if design is None or not ports or "C_UNIT" not in units:
        raise ValueError(f"{path}: no *DESIGN, *C_UNIT or *PORTS")
    return design, ports, nets, units, digest.hexdigest()


# SDC

def read_sdc(path):
    clocks = {}
    cases = {}
    references = set()
    driving = False
    for line in open(path):
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+\{?(\S+?)\}?\s", line)
            period = re.search(r"-period\s+(\S+)", line)
            port = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not (name and period and port):
                raise ValueError(f"{path}: unread create_clock: {line.strip()}")
            clocks[name.group(1)] = (float(period.group(1)), port.group(1).strip())
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not match:
                raise ValueError(f"{path}: unread set_case_analysis: {line.strip()}")
            cases[match.group(2).strip()] = match.group(1)
        elif line.startswith("set_driving_cell"):
            driving = True
        for match in re.finditer(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", line):
            references.add(match.group(1))
    return {"clocks": clocks, "cases": cases, "references": references, "driving": driving}


def instance_names(text):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unread line {line.strip()!r}")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=PATH")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=C_UNIT=PATH",
                        help="slowest corner first, fastest last")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="MODE:CORNER=PATH")
    parser.add_argument("--figures", nargs="+", required=True, metavar="MODE:CORNER=PATH")
    parser.add_argument("--ir", required=True, help="folder with the IR reports and maps")
    parser.add_argument("--async-inputs", nargs="*", default=[])
    parser.add_argument("--constant-outputs", nargs="*", default=[])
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
    sdc_paths = dict(pairs(args.sdc, 2))
    spef_args = pairs(args.spef, 3)
    corners = [corner for corner, _, _ in spef_args]
    modes = list(sdc_paths)
    views = {}
    for key, path in pairs(args.liberty, 2):
        mode, _, corner = key.partition(":")
        views[(mode, corner)] = path
    figure_paths = {}
    for key, path in pairs(args.figures, 2):
        mode, _, corner = key.partition(":")
        figure_paths[(mode, corner)] = path
    wanted = {(mode, corner) for mode in modes for corner in corners}
    if set(views) != wanted or set(figure_paths) != wanted:
        raise ValueError(f"models and figures must cover modes {' '.join(modes)} at corners {' '.join(corners)}")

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
        problems.fail("netlist", "the copy with supply pins differs in its signal ports or has no supply port")
    unknown = sorted((set(args.async_inputs) | set(args.constant_outputs)) - set(ports))
    if unknown:
        problems.fail("netlist", f"listed ports that the netlist lacks: {' '.join(unknown)}")
    ties = constant_drivers(text, args.constant_outputs)
    untied = sorted(port for port, tie in ties.items() if tie is None)
    if untied:
        problems.fail("netlist", f"outputs listed as constant but not driven from a tie cell: {' '.join(untied)}")
    elif ties:
        problems.ok("netlist", f"{len(ties)} constant outputs are driven from tie cells through buffers and inverters")

    # DEF
    layout = read_def(args.def_file)
    die, def_pins = layout["die"], layout["pins"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    signal_def = {name: pin for name, pin in def_pins.items() if name not in supplies}
    if problems.compare("def", "ports", ports, signal_def):
        wrong = [name for name, pin in signal_def.items() if pin["direction"] != ports[name]]
        if wrong:
            problems.fail("def", f"{len(wrong)} pins with another direction than in the netlist: {' '.join(wrong[:8])}")
        else:
            problems.ok("def", f"die {die_width:.2f} x {die_height:.2f} um, every port a pin with its direction")
    if layout["signal_on_supply_layer"]:
        problems.fail("def", f"{layout['signal_on_supply_layer']} signal wires on {SUPPLY_LAYER}")

    # GDS
    top, box, counts = read_gds(args.gds)
    if top != args.design:
        problems.fail("gds", f"top cell {top}, not {args.design}")
    if any(abs(a - b) > 0.0005 for a, b in zip(box, die)):
        problems.fail("gds", f"top cell extent {box}, the die {die}")
    differ = sorted(master for master, count in layout["masters"].items() if counts.get(master, 0) != count)
    if differ:
        listed = ", ".join(f"{master} {counts.get(master, 0)} against {layout['masters'][master]}" for master in differ[:4])
        problems.fail("gds", f"{len(differ)} cells placed other than in the DEF: {listed}")
    if top == args.design and not differ:
        problems.ok("gds", f"top cell {top} on the die, {sum(layout['masters'].values())} instances of "
                           f"{len(layout['masters'])} cells and SRAMs as in the DEF")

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
            layers = sorted({layer for pin in signal_lef.values() for layer, _ in pin["shapes"]})
            problems.ok("lef", f"{len(signal_lef)} signal pins on {' '.join(layers)} with the netlist's directions and the DEF's shapes")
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
        if layers != {SUPPLY_LAYER} or sorted(pin["shapes"]) != sorted(def_pins.get(name, {}).get("shapes", [])):
            problems.fail("lef", f"supply pin {name} on {' '.join(sorted(layers))}, or its shapes differ from the DEF")
            continue
        sides = {"north": 0, "south": 0}
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            sides["north" if (y0 + y1) / 2 > (die[1] + die[3]) / 2 else "south"] += 1
        problems.ok("lef", f"supply pin {name} ({pin['use'].lower()}): {len(pin['shapes'])} taps on {SUPPLY_LAYER}, "
                           f"{sides['north']} north and {sides['south']} south, as in the DEF")
    whole = (0.0, 0.0, round(die_width, 3), round(die_height, 3))
    closed = [layer for layer in CLOSED_LAYERS if obstructions.get(layer) == [whole]]
    grid = set(obstructions.get(SUPPLY_LAYER, []))
    others = sorted(set(obstructions) - set(CLOSED_LAYERS) - {SUPPLY_LAYER})
    if closed != CLOSED_LAYERS:
        problems.fail("lef", f"only {' '.join(closed) or 'no layer'} of {' '.join(CLOSED_LAYERS)} closed over the whole die")
    if not grid or grid != layout["supply_shapes"] or len(obstructions[SUPPLY_LAYER]) != len(grid):
        problems.fail("lef", f"{len(obstructions.get(SUPPLY_LAYER, []))} obstructions on {SUPPLY_LAYER}, "
                             f"the DEF has {len(layout['supply_shapes'])} supply shapes there")
    if others:
        problems.fail("lef", f"obstructions on other layers: {' '.join(others)}")
    if closed == CLOSED_LAYERS and grid == layout["supply_shapes"] and not others:
        problems.ok("lef", f"{' '.join(CLOSED_LAYERS)} closed over the die, {len(grid)} obstructions on "
                           f"{SUPPLY_LAYER} equal to the DEF's supply shapes, and no signal wire there")

    # Pin list
    with open(args.pins) as table:
        rows = list(csv.DictReader(table))
    columns = ["name", "direction", "side", "layer", "offset_um", "x_um", "y_um"]
    if not rows or list(rows[0]) != columns:
        problems.fail("pins", f"not a pin list with the columns {', '.join(columns)}")
    else:
        listed_pins = {}
        faults = []
        order = []
        for row in rows:
            name = row["name"]
            listed_pins.setdefault(name, []).append(row)
            expected = ports.get(name, "inout" if name in supplies else None)
            centres = [((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2, layer)
                       for layer, shape in def_pins.get(name, {}).get("shapes", [])]
            x, y, offset = float(row["x_um"]), float(row["y_um"]), float(row["offset_um"])
            if row["direction"] != expected or not any(
                    abs(x - cx) < 0.0015 and abs(y - cy) < 0.0015 and layer == row["layer"] for cx, cy, layer in centres):
                faults.append(name)
                continue
            gaps = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
            side = row["side"]
            along = x - die[0] if side in ("north", "south") else y - die[1]
            if min(gaps, key=gaps.get) != side or abs(offset - along) > 0.0015:
                faults.append(name)
                continue
            rank = ["north", "east", "south", "west"].index(side)
            order.append((rank, {"north": x, "east": -y, "south": -x, "west": y}[side]))
        shape_count = sum(len(pin["shapes"]) for pin in def_pins.values())
        if faults:
            problems.fail("pins", f"{len(faults)} rows disagree with the DEF: {' '.join(faults[:8])}")
        if set(listed_pins) != set(ports) | set(supplies) or len(rows) != shape_count:
            problems.fail("pins", f"{len(rows)} rows for {len(listed_pins)} pins, the DEF has {shape_count} shapes")
        if order != sorted(order):
            problems.fail("pins", "rows are not in order clockwise round the die from its north-west corner")
        if not faults and len(rows) == shape_count and order == sorted(order):
            sides = {}
            for row in rows:
                sides[row["side"]] = sides.get(row["side"], 0) + 1
            problems.ok("pins", f"{len(rows)} rows agree with the DEF, clockwise from the north-west corner "
                                f"({', '.join(f'{side} {count}' for side, count in sorted(sides.items()))})")

    # Constraints of each mode
    instances = instance_names(text)
    constraints = {}
    for mode, path in sdc_paths.items():
        sdc = read_sdc(path)
        constraints[mode] = sdc
        area = f"sdc {mode}"
        clock_ports = {port for _, port in sdc["clocks"].values()}
        faults = []
        if not sdc["clocks"] or not clock_ports <= set(inputs):
            faults.append(f"clock ports {' '.join(sorted(clock_ports)) or 'none'} are not all inputs")
        if not set(sdc["cases"]) <= set(inputs):
            faults.append(f"case analysis on {' '.join(sorted(set(sdc['cases']) - set(inputs)))}, not inputs")
        lost = sorted({pin.rsplit("/", 1)[0] for pin in sdc["references"]} - instances)
        if not sdc["references"] or lost:
            faults.append(f"reference pins on instances the netlist lacks: {' '.join(lost[:4])}" if lost else "no reference pin")
        if not sdc["driving"]:
            faults.append("no set_driving_cell")
        if faults:
            problems.fail(area, "; ".join(faults))
        else:
            clocks = ", ".join(f"{name} {period:g} ns" for name, (period, _) in sorted(sdc["clocks"].items()))
            cases = " ".join(f"{port}={value}" for port, value in sorted(sdc["cases"].items()))
            problems.ok(area, f"{clocks}; {cases}; budgets from {len(sdc['references'])} reference pins of the netlist")
    case_sets = {mode: tuple(sorted(sdc["cases"].items())) for mode, sdc in constraints.items()}
    if len(set(case_sets.values())) != len(case_sets):
        problems.fail("sdc", "two modes hold the same case analysis")

    # Timing models
    delays = {}
    kinds = {}
    for (mode, corner), path in sorted(views.items()):
        area = f"liberty {mode} {corner}"
        sdc = constraints[mode]
        library_name, templates, cells = read_liberty(path)
        if args.design not in cells:
            problems.fail(area, f"{path} has no cell {args.design}")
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
        kinds[(mode, corner)] = {name: sorted({(kind, related) for kind, related, _ in pin_arcs})
                                 for name, pin_arcs in found.items()}
        clocks = {port for _, port in sdc["clocks"].values()}
        clock_pins = {name for name, pin in pins.items() if attribute(pin, "clock") == "true"}
        if clock_pins != clocks:
            problems.fail(area, f"clock pins {' '.join(sorted(clock_pins))}, the SDC's clocks {' '.join(sorted(clocks))}")
        tree = {}
        for name in sorted(clock_pins):
            tree[name] = edge_delays(templates, pins[name], ("min_clock_tree_path", "max_clock_tree_path"))
            if not {key[1] for key in tree[name]} >= {"min_clock_tree_path", "max_clock_tree_path"}:
                problems.fail(area, f"clock pin {name} has no clock tree delay")
        faults = []
        held = set(sdc["cases"])
        for name in inputs:
            if name in clocks or name not in found:
                continue
            checks = {kind for kind, related, _ in found[name] if related in clocks}
            if name in held:
                if found[name]:
                    faults.append(f"{name} (held by case analysis, has arcs)")
            elif name in args.async_inputs:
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
            timed[name] = edge_delays(templates, pins[name], ("rising_edge", "falling_edge"))
            if not timed[name]:
                faults.append(f"{name} (no clock-to-output arc)")
        delays[(mode, corner)] = (timed, tree)
        if faults:
            problems.fail(area, f"{len(faults)} pins without their arcs: {', '.join(faults[:8])}")
        else:
            latest = max((max(values.values()) for values in timed.values() if values), default=0.0)
            checked = len(inputs) - len(clocks) - len(held) - len(args.async_inputs)
            problems.ok(area, f"{library_name}: {len(pins)} pins, setup and hold on {checked} inputs, "
                              f"clock-to-output on {len(timed)} outputs, latest {latest:.3f} ns")

    # Corners
    # Within each mode the same arcs, and every clock-to-output and tree delay shorter at each
    # faster corner.
    for mode in modes:
        area = f"corners {mode}"
        if any((mode, corner) not in delays for corner in corners):
            problems.fail(area, "a model could not be read")
            continue
        reference = kinds[(mode, corners[0])]
        differ = sorted({name for corner in corners[1:] for name in set(reference) | set(kinds[(mode, corner)])
                         if reference.get(name) != kinds[(mode, corner)].get(name)})
        if differ:
            problems.fail(area, f"{len(differ)} pins have other arcs at another corner: {' '.join(differ[:8])}")
        slower = []
        ratios = []
        for slow_corner, fast_corner in zip(corners, corners[1:]):
            for index in (0, 1):
                slow, fast = delays[(mode, slow_corner)][index], delays[(mode, fast_corner)][index]
                for name in sorted(set(slow) & set(fast)):
                    for key, value in slow[name].items():
                        if key not in fast[name]:
                            slower.append(f"{name} (no {fast_corner} arc)")
                        elif fast[name][key] >= value:
                            slower.append(f"{name} {key[2]} {fast_corner} {fast[name][key]:.3f} >= {slow_corner} {value:.3f} ns")
                        elif index == 0 and fast_corner == corners[-1] and slow_corner == corners[-2]:
                            ratios.append(fast[name][key] / delays[(mode, corners[0])][0][name][key])
        if slower:
            problems.fail(area, f"{len(slower)} delays are not shorter at the faster corner: {'; '.join(slower[:4])}")
        elif ratios:
            problems.ok(area, f"{len(ratios)} clock-to-output delays fall from {' to '.join(corners)}, "
                              f"{corners[-1]}/{corners[0]} between {min(ratios):.2f} and {max(ratios):.2f} "
                              f"(clock slew {CLOCK_SLEW_NS} ns, load {OUTPUT_LOAD_PF} pF)")
        else:
            problems.fail(area, "no clock-to-output delay to compare")

    # Session figures: periods as in the SDC, latencies inside the model's tree delays and
    # falling from corner to corner
    for mode in modes:
        area = f"figures {mode}"
        sdc = constraints[mode]
        rows = []
        faults = []
        previous = None
        for corner in corners:
            figures = read_figures(figure_paths[(mode, corner)])
            latencies = {}
            for clock, (period, port) in sorted(sdc["clocks"].items()):
                if abs(figures.get(f"{clock}_period_ns", -1) - period) > 0.0005:
                    faults.append(f"{corner} {clock} period {figures.get(f'{clock}_period_ns')} against {period:g} ns")
                latency = figures.get(f"{clock}_mean_latency_ns")
                tree = delays.get((mode, corner), ({}, {}))[1].get(port, {})
                low = min((value for key, value in tree.items() if key[1] == "min_clock_tree_path"), default=None)
                high = max((value for key, value in tree.items() if key[1] == "max_clock_tree_path"), default=None)
                if latency is None or low is None or high is None or not low - 0.05 <= latency <= high + 0.05:
                    bounds = "none" if low is None or high is None else f"{low:.3f} to {high:.3f} ns"
                    faults.append(f"{corner} {clock} latency {latency} ns outside the model's tree delays, {bounds}")
                    continue
                if previous and latency >= previous[clock]:
                    faults.append(f"{clock} latency {latency:.3f} ns at {corner} is not below {previous[clock]:.3f} ns")
                latencies[clock] = latency
            if "setup_wns_ns" not in figures or "hold_wns_ns" not in figures:
                faults.append(f"{corner} without its slack")
            previous = latencies
            rows.append(f"{corner} " + " ".join(f"{clock} {value:.3f}" for clock, value in latencies.items())
                        + f" (setup {figures.get('setup_wns_ns', float('nan')):+.3f}, hold {figures.get('hold_wns_ns', float('nan')):+.3f})")
        if faults:
            problems.fail(area, "; ".join(faults[:4]))
        else:
            problems.ok(area, "mean port-register latency in ns, " + ", ".join(rows))

    # Parasitics
    digests = set()
    for corner, scale, path in spef_args:
        area = f"spef {corner}"
        design, spef_ports, nets, units, digest = read_spef(path)
        digests.add(digest)
        if design != args.design:
            problems.fail(area, f"design {design}, not {args.design}")
        if problems.compare(area, "ports", ports, {name: d for name, d in spef_ports.items() if name not in supplies}):
            wrong = [name for name in ports if spef_ports[name] != ports[name]]
            if wrong:
                problems.fail(area, f"{len(wrong)} ports with another direction: {' '.join(wrong[:8])}")
        if units["C_UNIT"] != (float(scale), "PF") or units.get("R_UNIT") != (1.0, "OHM"):
            problems.fail(area, f"C_UNIT {units['C_UNIT']} and R_UNIT {units.get('R_UNIT')}, not {scale} PF and 1 OHM")
        elif nets != layout["nets"]:
            problems.fail(area, f"{nets} nets, the DEF has {layout['nets']}")
        else:
            problems.ok(area, f"{nets} nets, every net of the DEF, capacitance unit {scale} pF")
    if len(digests) != 1:
        problems.fail("spef", "the corners' SPEF files differ beyond their header")
    else:
        problems.ok("spef", f"the {len(spef_args)} corners differ only in C_UNIT")

    # IR reports and maps
    rails = sorted(supplies)
    missing = [name for rail in rails for name in (f"{rail}.png", f"{rail}.log")
               if not os.path.isfile(os.path.join(args.ir, name))]
    verdicts = []
    for name, word in (("check_ir.txt", "check_ir"), ("ir_map.txt", "ir_map")):
        path = os.path.join(args.ir, name)
        lines = open(path).read().splitlines() if os.path.isfile(path) else []
        verdict = [line for line in lines if line.startswith(f"{word}: ")]
        if len(verdict) != 1 or not re.match(rf"{word}: (PASS|FAIL) ", verdict[0]):
            missing.append(name)
        else:
            verdicts.append(verdict[0])
    if missing:
        problems.fail("ir", f"missing or unread: {' '.join(missing)}")
    else:
        problems.ok("ir", f"maps and analysis logs of {' '.join(rails)}; {'; '.join(verdicts)}")


if __name__ == "__main__":
    sys.exit(main())
