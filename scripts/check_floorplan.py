#!/usr/bin/env python3
"""Holds a placed truss_lse DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
STD_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# Targets
ASPECT = 1.5
MARGIN_UM = 10.0
DIE_LIMIT_UM2 = 7.0e6
PLACED_UTILIZATION_LIMIT = 0.75
HALO_UM = 4.0
# The supply bars take the first eight rows at the north and south core edges.
SUPPLY_BAND_ROWS = 8
PIN_CHANNEL_UM = 40.0
CORE_CHAINS = 15
CHAIN_LIMIT = 1100
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
CLOCK_GATE = "sg13g2_slgcp_1"
# Spare flops of release 1.3 are kept off the chains.
SPARE_PREFIX = "spare_"

PIN_EDGES = [
    (r"s_pix_.*|clk_pix|rst_pix_n", "north"),
    (r"m_seg_.*|clk_core|rst_core_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|mbist_.*", "south"),
    (r"feed_in\[\d+\]", "west"),
    (r"feed_out\[\d+\]", "east"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(os.path.expandvars(path)):
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                name = match[1]
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[name] = (float(match[1]), float(match[2]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""

    design["components"] = {
        name: (master, status, int(x), int(y), orient)
        for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS"), re.M)
    }
    design["unplaced"] = re.findall(r"^\s*- (\S+) \S+(?: \+ SOURCE \S+)? ;", section("COMPONENTS"), re.M)
    supply = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", section("PINS")):
        if match := re.match(r"(\S+) \+ NET \S+ \+ SPECIAL", block):
            for layer, y in re.findall(r"LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ (?:FIXED|PLACED|FIRM) \( -?\d+ (-?\d+) \)", block):
                supply[match[1]].append((layer, int(y)))
    design["supply_pins"] = supply
    pins = {}
    for block in section("PINS").split(";"):
        if match := re.search(r"- (\S+) \+ NET", block):
            layer = re.search(r"LAYER (\S+)", block)
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            pins[match[1]] = (layer[1] if layer else None,
                              (int(place[1]), int(place[2])) if place else None, use[1] if use else "SIGNAL")
    design["pins"] = pins
    design["blockages"] = [tuple(int(value) for value in box) for box in re.findall(
        r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    design["special_layers"] = set(re.findall(r"(?:\+ ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:\+ ROUTED|NEW) (\S+) ", section("NETS")))
    nets = {}
    for block in section("NETS").split(";"):
        if match := re.match(r"\s*- (\S+)", block):
            connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            nets[match[1]] = connections
    design["nets"] = nets
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--unstitched", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--spread", type=int, default=1,
                        help="largest difference in length between core chains; an ECO that puts new flops on "
                             "their nearest chains and takes others out widens it by that many")
    parser.add_argument("--unchain", type=int, metavar="CHAIN",
                        help="write a copy with the middle flop of CHAIN taken off it, the next flop taking its "
                             "shift data and its own SCD taking its Q, instead of checking")
    parser.add_argument("--out", help="the copy")
    args = parser.parse_args()

    sizes = lef_sizes([os.path.join(SRAM_LEF, name + ".lef") for name in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist")]
                      + [STD_LEF])
    design = read_def(args.def_file)
    units = design["units"]
    if args.unchain is not None:
        return write_unchained(args.def_file, design, args.unchain, args.out)
    um = lambda value: value / units

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = um(x1 - x0), um(y1 - y0)
    core_x0 = min(row[0] for row in design["rows"])
    row_height = round(sizes["sg13g2_inv_1"][1] * units)
    band = SUPPLY_BAND_ROWS * row_height
    core_y0 = min(row[1] for row in design["rows"]) - band
    core_x1 = max(row[0] + row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height + band
    core_width, core_height = um(core_x1 - core_x0), um(core_y1 - core_y0)
    print(f"die {width:.1f} x {height:.1f} um, core {core_width:.1f} x {core_height:.1f} um")
    check(width > height, "the long side of the die must run east-west")
    check(abs(core_width / core_height - ASPECT) < 0.01, f"core aspect {core_width / core_height:.3f}, not 3:2")
    check(width * height <= DIE_LIMIT_UM2, f"die area {width * height:.0f} um2 is over 7 mm2")
    for margin in (um(core_x0 - x0), um(core_y0 - y0), um(x1 - core_x1), um(y1 - core_y1)):
        check(margin >= MARGIN_UM - 0.5, f"core margin {margin:.2f} um is under 10 um")

    # Macros
    macros = {name: entry for name, entry in design["components"].items() if entry[0].startswith("RM_IHPSG13")}
    check(len(macros) == 23, f"{len(macros)} SRAMs placed, not 23")
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        check(status in ("FIXED", "FIRM"), f"{name} is not fixed")
        check(orient in ("N", "FS"), f"{name} has orientation {orient}; only R0 (N) and MX (FS) are allowed")
        w, h = sizes[master]
        boxes[name] = (um(x), um(y), um(x) + w, um(y) + h)
        check(um(x) >= um(core_x0) - 0.5 and um(y) >= um(core_y0) - 0.5 and um(x) + w <= um(core_x1) + 0.5
              and um(y) + h <= um(core_y1) + 0.5, f"{name} is not inside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1], f"{first} overlaps {second}")

    # Line buffers along the north edge, pins facing south
    buffers = [name for name in macros if macros[name][0].startswith("RM_IHPSG13_1P_256x32")]
    check(len(buffers) == 6, f"{len(buffers)} line buffers found, not 6")
    for name in buffers:
        check(macros[name][4] == "N", f"line buffer {name} must face south (R0)")
        check(um(core_y1) - boxes[name][3] < 4.0, f"line buffer {name} is not on the north edge")
    west = [name for name in buffers if boxes[name][2] <= width / 2]
    check(len(west) == 3, f"{len(west)} line buffers west of the centre, not 3")

    # Bank groups: four rows each, facing in pairs across pin channels
    banks = [name for name in macros if macros[name][0].startswith("RM_IHPSG13_1P_512x32")]
    check(len(banks) == 16, f"{len(banks)} banks found, not 16")
    bus_channels = []
    for side, members in (("west", [n for n in banks if boxes[n][2] <= width / 2]),
                          ("east", [n for n in banks if boxes[n][0] >= width / 2])):
        check(len(members) == 8, f"{len(members)} banks in the {side} group, not 8")
        rows = collections.defaultdict(list)
        for name in members:
            rows[round(boxes[name][1])].append(name)
        levels = sorted(rows, reverse=True)
        check(len(levels) == 4 and all(len(rows[level]) == 2 for level in levels),
              f"the {side} group is not two wide and four high")
        if len(levels) != 4:
            continue
        for level, orient in zip(levels, ("N", "FS", "N", "FS")):
            for name in rows[level]:
                check(macros[name][4] == orient, f"{name} should be {'R0' if orient == 'N' else 'MX'} in its row pair")
        top = [boxes[rows[level][0]] for level in levels]
        for upper, lower in ((0, 1), (2, 3)):
            channel = top[upper][1] - top[lower][3]
            check(channel >= PIN_CHANNEL_UM - 0.5, f"{side} pin channel of {channel:.1f} um is under 40 um")
        bus_channels.append((top[2][3], top[1][1]))
        if side == "west":
            check(min(boxes[n][0] for n in members) - um(core_x0) < 4.0, "the west group is not against the west edge")
        else:
            check(um(core_x1) - max(boxes[n][2] for n in members) < 4.0, "the east group is not against the east edge")
    fifo = [name for name in macros if macros[name][0].startswith("RM_IHPSG13_2P_512x16")]
    if check(len(fifo) == 1, "the anchor FIFO macro is missing"):
        box = boxes[fifo[0]]
        check(abs((box[0] + box[2]) / 2 - width / 2) < 50, "the anchor FIFO is not in the centre column")

    # Keep-outs
    halo_hits = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        w, h = sizes[master]
        cx0, cy0 = um(x), um(y)
        for box in boxes.values():
            if (cx0 < box[2] + HALO_UM and cx0 + w > box[0] - HALO_UM
                    and cy0 < box[3] + HALO_UM and cy0 + h > box[1] - HALO_UM):
                halo_hits += 1
                break
    check(halo_hits == 0, f"{halo_hits} cells sit within {HALO_UM} um of an SRAM")
    for low, high in bus_channels:
        covered = [b for b in design["blockages"] if um(b[1]) <= low + 0.5 and um(b[3]) >= high - 0.5]
        check(covered, f"no soft blockage covers the bus channel at {low:.0f}-{high:.0f} um")
    check(not design["unplaced"], f"{len(design['unplaced'])} cells are not placed")

    # Utilization
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
                    if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = cell_area / (core_width * core_height)
    print(f"utilization {utilization:.3f} of the core, cells and SRAMs")
    check(utilization <= PLACED_UTILIZATION_LIMIT, f"placed utilization {utilization:.3f} is over {PLACED_UTILIZATION_LIMIT}")

    # Pins by edge and layer
    for name, (layer, place, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}, above Metal5")
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = um(place[0]), um(place[1])
        edge = min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda e: e[1])[0]
        for pattern, wanted in PIN_EDGES:
            if re.fullmatch(pattern, name):
                check(edge == wanted, f"pin {name} is on the {edge} edge, not {wanted}")
        if name.startswith("feed_") and bus_channels:
            check(any(low - 1 <= y <= high + 1 for low, high in bus_channels),
                  f"pin {name} at y = {y:.1f} um is not at the bus channel's height")
    for net in ("VDD", "VSS"):
        taps = design["supply_pins"].get(net, [])
        north = [y for layer, y in taps if layer == "TopMetal1" and um(y) > height / 2]
        south = [y for layer, y in taps if layer == "TopMetal1" and um(y) <= height / 2]
        check(len(taps) == 5 and len(north) == 3 and len(south) == 2,
              f"{net} has {len(north)} north and {len(south)} south taps on TopMetal1 of {len(taps)}, not 3 and 2")
    check(design["signal_layers"] <= SIGNAL_LAYERS, f"signal wires on {design['signal_layers'] - SIGNAL_LAYERS}")
    check(design["special_layers"] <= SUPPLY_LAYERS, f"supply wires on {design['special_layers'] - SUPPLY_LAYERS}")

    # Flow settings
    setup = open(os.path.join(ROOT, "flow/truss_lse/setup.tcl")).read()
    floorplan = open(os.path.join(ROOT, "flow/truss_lse/floorplan.tcl")).read()
    check(re.search(r"set signal_layers Metal\d-Metal5\b", setup), "signal layers in setup.tcl do not end at Metal5")
    check(re.search(r"set utilization 0\.62\b", floorplan), "floorplan.tcl does not size the core at 62%")
    check(not re.search(r"-orientation\s+(R90|R180|R270|MY|MXR90|MYR90)", floorplan), "floorplan.tcl turns a macro")

    # Scan
    flops = {name: entry for name, entry in design["components"].items() if entry[0] in SCAN_FLOPS | PLAIN_FLOPS}
    plain = [name for name, entry in flops.items() if entry[0] in PLAIN_FLOPS]
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    print(f"spare flops set apart: {len(spares)}")
    if not args.unstitched:
        check_chains(design, flops, spares, args.spread)

    for failure in failures:
        print("FAIL", failure)
    print("check_floorplan:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return 1 if failures else 0


def check_chains(design, flops, spares, spread):
    pins = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)].append(net)
    net_of = {key: nets[0] for key, nets in pins.items()}
    components = design["components"]
    nets = design["nets"]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                return (inst, pin)
        return None

    port_cache = {}

    # The input port behind a net, through buffers, inverters and clock gates, with the
    # number of inversions on the way.
    def source_port(net, depth=0):
        if net in port_cache:
            return port_cache[net]
        source = driver(net)
        result = (None, 0)
        if source and source[0] == "PIN":
            result = (source[1], 0)
        elif source and depth < 64:
            inst = source[0]
            master = components[inst][0]
            input_pin = "CLK" if master == CLOCK_GATE else "A"
            if (inst, input_pin) in net_of:
                port, inversions = source_port(net_of[(inst, input_pin)], depth + 1)
                result = (port, inversions + master.startswith("sg13g2_inv"))
        port_cache[net] = result
        return result

    # The scan inputs and output ports that a net reaches through buffers, delay cells and
    # inverters, each with the number of inversions on the way. Delay cells appear on the scan
    # paths of a routed layout, where hold repair puts them.
    def reached(net):
        ends, queue, seen = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ends.append((inst, pin, inversions))
                elif pin == "SCD":
                    ends.append((inst, pin, inversions))
                elif pin == "A" and components[inst][0].startswith(("sg13g2_buf", "sg13g2_dlygate")) and (inst, "X") in net_of:
                    queue.append((net_of[(inst, "X")], inversions))
                elif pin == "A" and components[inst][0].startswith("sg13g2_inv") and (inst, "Y") in net_of:
                    queue.append((net_of[(inst, "Y")], inversions + 1))
        return ends

    domain = {name: source_port(net_of.get((name, "CLK")))[0] for name in flops}
    on_chain = collections.Counter()
    enables = {name: source_port(net_of.get((name, "SCE"))) for name in flops if name not in spares}
    no_enable = [name for name, (port, inversions) in enables.items() if port != "scan_en" or inversions % 2]
    check(not no_enable, f"{len(no_enable)} scan flops do not take scan_en on SCE, such as {no_enable[:3]}")
    core_lengths = []
    orders = {}

    for chain in range(CORE_CHAINS + 1):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None and len(order) <= len(flops):
            ends = reached(net)
            inverted = [inst for inst, pin, inversions in ends if inversions % 2]
            check(not inverted, f"chain {chain} inverts on the way to {inverted[:1]}")
            scan_loads = [inst for inst, pin, inversions in ends if pin == "SCD"]
            outputs = [pin for inst, pin, inversions in ends if inst == "PIN"]
            if len(scan_loads) == 1 and not outputs:
                order.append(scan_loads[0])
                net = net_of.get((scan_loads[0], "Q"))
                continue
            if not scan_loads and outputs == [f"scan_out[{chain}]"]:
                break
            net = None
        if not check(net is not None and order, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        wanted = "clk_pix" if chain == CORE_CHAINS else "clk_core"
        foreign = [inst for inst in order if domain.get(inst) != wanted]
        check(not foreign, f"chain {chain} holds {len(foreign)} flops not on {wanted}, such as {foreign[:2]}")
        check(len(order) <= CHAIN_LIMIT, f"chain {chain} holds {len(order)} flops, over {CHAIN_LIMIT}")
        last = order[-1]
        data_source = driver(net_of.get((last, "D"), ""))
        while data_source and data_source[0] != "PIN" and components[data_source[0]][0].startswith(("sg13g2_buf", "sg13g2_inv")):
            data_source = driver(net_of.get((data_source[0], "A"), ""))
        first_stage = data_source and data_source[0] in domain and domain[data_source[0]] != domain.get(last)
        check(not first_stage, f"chain {chain} ends on {last}, a synchronizer's first stage")
        on_chain.update(order)
        orders[chain] = order
        if chain < CORE_CHAINS:
            core_lengths.append(len(order))
        print(f"chain {chain}: {len(order)} flops on {wanted}")
    missing = [name for name in flops if on_chain[name] == 0 and name not in spares]
    chained_spares = sorted(name for name in spares if on_chain[name])
    twice = [name for name, count in on_chain.items() if count > 1]
    check(not missing, f"{len(missing)} scan flops besides the spares are on no chain, such as {missing[:3]}")
    check(not chained_spares, f"{len(chained_spares)} spare flops are on a chain, such as {chained_spares[:3]}")
    check(not twice, f"{len(twice)} flops are on more than one chain")
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= spread,
              f"core chains are uneven: {min(core_lengths)} to {max(core_lengths)} flops")
    return orders


def write_unchained(path, design, chain, out):
    if not out:
        print("ERROR: a copy needs --out", file=sys.stderr)
        return 1
    flops = {name for name, entry in design["components"].items() if entry[0] in SCAN_FLOPS}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    order = check_chains(design, flops, spares, 0).get(chain)
    if not order or len(order) < 3:
        print(f"ERROR: chain {chain} could not be traced", file=sys.stderr)
        return 1
    position = len(order) // 2
    victim, follower = order[position], order[position + 1]
    net_of = {pin: net for net, connections in design["nets"].items() for pin in connections}
    moves = [(follower, "SCD", net_of[(victim, "SCD")]), (victim, "SCD", net_of[(victim, "Q")])]

    # The pins move within the NETS section only, where each appears once.
    text = open(path).read()
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    for inst, pin, net in moves:
        token = f" ( {inst} {pin} )"
        header = re.compile(r"(\n\s*- %s )" % re.escape(net))
        if nets.count(token) != 1 or len(header.findall(nets)) != 1:
            print(f"ERROR: {inst} {pin} or net {net} is not found once in {path}", file=sys.stderr)
            return 1
        nets = nets.replace(token, "", 1)
        nets = header.sub(lambda match: f"{match[1]}( {inst} {pin} ) ", nets, count=1)
    with open(out, "w") as copy:
        copy.write(head + nets)
    print(f"copy with {victim} (chain {chain}, position {position}) taken off its chain, {follower} taking its "
          f"shift data and its SCD on its own Q: {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
